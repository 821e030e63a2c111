# scan clock, through every clock multiplexer
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# Scan shift holds both test inputs high, which selects scan_clk at every clock multiplexer, opens every clock gate
# and keeps the reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register-file macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
# the tester's window: inputs settle within 3000 ps of the clock edge, outputs within 2700 ps
set chain_inputs [get_ports scan_in*]
set_input_delay {*}$scan_outside -max 3000 $chain_inputs
set_input_delay {*}$scan_outside -min 0 $chain_inputs
set chain_outputs [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 7000 $chain_outputs
set_output_delay {*}$scan_outside -min 0 $chain_outputs

# functional ports
set data_inputs [get_ports {adc_data* timebase_start timebase_epoch* mark_tready}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set data_outputs [get_ports {mark_tdata* mark_tvalid mark_tlast}]
set_output_delay {*}$scan_outside -max 7000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# register port
# The port is a four-phase handshake with no clock, and its 1000 ps bound holds in every mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
# The handshake orders these signals, so hold does not apply.
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# resets
# Each reset is asserted asynchronously and reaches only two-stage synchronizers, which test_mode holds released.
# One scan period bounds the wire.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n adc_rst_n*}]
# The reset pins have no clock, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n adc_rst_n*}]
