# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# adc clock
create_clock -name adc_clk -period 2560 [get_ports adc_clk]
set_clock_uncertainty -setup 76.8 [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

# The ADC clock is forwarded by its converter and has no phase relation to the core clock.
# Paths stay in the analysis so that the delay limits below bound every crossing.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks adc_clk]

# functional mode
# Functional operation keeps both test inputs low, which selects the functional clocks and opens no clock gate for test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# adc bus, against the clock pin
# The top's 150 to 1150 ps window, widened by its strip's data buffers and clock
# multiplexer. Routed, the top brought the latest bit 1350 ps after the clock pin at SS.
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_clk -max 1450 $adc_inputs
set_input_delay -clock adc_clk -min 50 $adc_inputs

# pattern table and edge ring read data
# clock-to-output of 218 ps, 240 derated, after the macros' clock, plus the wire
set macro_inputs [get_ports {pt_rdata* ring_rdata*}]
set_input_delay {*}$core_outside -max 355 $macro_inputs
set_input_delay {*}$core_outside -min 180 $macro_inputs

# pattern table and edge ring address, data and enables, from falling-edge registers
# the macros' 50 ps setup and hold, derated, plus the wire
set macro_outputs [get_ports {pt_ren pt_raddr* pt_wen pt_waddr* pt_wdata* ring_ren ring_raddr* ring_wen ring_waddr* ring_wdata*}]
set_output_delay {*}$core_outside -max 175 $macro_outputs
set_output_delay {*}$core_outside -min -60 $macro_outputs

# configuration bus, marks, timebase and macro clock enables
set top_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* mark_ready timebase_start timebase_epoch*}]
set_input_delay {*}$core_outside -max 400 $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
set top_outputs [get_ports {cfg_ack cfg_rdata* mark_valid mark_data* mark_active pt_clk_en ring_clk_en}]
set_output_delay {*}$core_outside -max 550 $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# crossings
# Between the two clocks only two-stage synchronizers and FIFO words qualified by a Gray pointer are found.
# One core period keeps the skew between a pointer's bits, and between a word and its pointer, under one synchronizer sample.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# Between clocks of no fixed phase hold is left to the two-stage synchronizers, not to timing.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# resets
# Each reset is asserted asynchronously and released through its own two-stage synchronizer.
# One cycle of the domain that it releases bounds the wire, so the minimum reset length holds at every register.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2560 -ignore_clock_latency -from [get_ports adc_rst_n]
# The reset pins have no clock, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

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
