# In scan shift the stream's outputs keep hold against the mean scan clock arrival of all the
# top's registers, which the core branch's delay chains put later than the stream side's own
# registers (13 ps short at FF with the functional repair alone), so their hold is repaired
# for 25 ps more than the receiver's functional 50 ps.
set_output_delay {*}$mem_outside -min -25 [get_ports {mark_tdata* mark_tvalid mark_tlast}]
