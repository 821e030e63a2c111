# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# memory clock
create_clock -name mem_clk -period 2000 [get_ports mem_clk]
set_clock_uncertainty -setup 60 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# adc clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name adc_clk$lane -period 2560 [get_ports adc_clk$lane]
  set_clock_uncertainty -setup 76.8 [get_clocks adc_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks adc_clk$lane]
}

# The system clock, the memory controller's clock and each converter's forwarded clock have no phase relation.
# Paths stay in the analysis so that the delay limits below bound every crossing.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks mem_clk] \
  -group [get_clocks adc_clk0] -group [get_clocks adc_clk1] -group [get_clocks adc_clk2] -group [get_clocks adc_clk3] \
  -group [get_clocks adc_clk4] -group [get_clocks adc_clk5] -group [get_clocks adc_clk6] -group [get_clocks adc_clk7]

# functional mode
# Functional operation keeps both test inputs low, which selects the functional clock at every clock multiplexer
# and opens no clock gate for test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register-file macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# adc buses, against the clock pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock adc_clk$lane -max 1150 [get_ports adc_data$lane*]
  set_input_delay -clock adc_clk$lane -min 150 [get_ports adc_data$lane*]
}

# timebase
set core_outside [at_mean_arrival core_clk]
set timebase_inputs [get_ports {timebase_start timebase_epoch*}]
set_input_delay {*}$core_outside -max 450 $timebase_inputs
set_input_delay {*}$core_outside -min 0 $timebase_inputs

# mark stream
set mem_outside [at_mean_arrival mem_clk]
set_input_delay {*}$mem_outside -max 1000 [get_ports mark_tready]
set_input_delay {*}$mem_outside -min 0 [get_ports mark_tready]
set stream_outputs [get_ports {mark_tdata* mark_tvalid mark_tlast}]
set_output_delay {*}$mem_outside -max 1000 $stream_outputs
set_output_delay {*}$mem_outside -min -50 $stream_outputs

# register port
# The port is a four-phase handshake with no clock. Address and data reach the core at least two core edges after
# reg_req enters its synchronizer, and reg_rdata is launched a core cycle before reg_ack, so 1000 ps on every
# register-port path keeps both orders with room for 100 ps of clock skew.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
# The handshake orders these signals, so hold does not apply.
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# crossings
# Between the core and memory clocks only two-stage synchronizers and list counts held until acknowledged are found.
# One core period keeps the skew between a pointer's bits, and between a count and its pointer, under one synchronizer sample.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
# Between clocks of no fixed phase hold is left to the two-stage synchronizers, not to timing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer in every block it enters.
# One cycle of the domain that it releases bounds the wire, so the minimum reset length holds at every register.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports mem_rst_n]
set_max_delay 2560 -ignore_clock_latency -from [get_ports adc_rst_n*]
# The reset pins have no clock, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n adc_rst_n*}]

# scan ports
# In functional operation the test controller holds the scan inputs at 0, and with scan_en low no flip-flop
# takes them, so they are held constant here rather than timed against a clock they never follow.
set_case_analysis 0 [get_ports scan_in*]
# The last flip-flop of each chain also drives functional logic, so scan_out toggles in functional operation.
# It needs only to settle within half a scan period, which a chain's first flip-flop, clocked on the falling
# edge, allows in shift. The chains are stitched after placement, and until then these ports are driven by a tie.
if {[llength [get_fanin -to [get_ports scan_out*] -startpoints_only -flat]]} {
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
