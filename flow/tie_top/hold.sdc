# The stream's outputs are repaired for 25 ps more hold than the receiver's functional 50 ps
# until the tree stands, when their shift offset sets the figure.
set_output_delay {*}$mem_outside -min -75 [get_ports {mark_tdata* mark_tvalid mark_tlast}]
