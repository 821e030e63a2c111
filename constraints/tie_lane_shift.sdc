# scan clock
# In shift the top feeds scan_clk into both clock pins. Each pin carries a clock of its own, in
# phase, so that paths between the two trees are timed over the arrival window below.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_adc_clk -period 10000 [get_ports adc_clk]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_adc_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_adc_clk}]

# The top keeps the adc_clk pin within 60 ps of the core_clk pin, either way, in shift. Paths
# between the trees (chain links, synchronizers, FIFO words) take that window as 60 ps more
# uncertainty.
set_clock_uncertainty -setup 360 -from [get_clocks scan_clk] -to [get_clocks scan_adc_clk]
set_clock_uncertainty -setup 360 -from [get_clocks scan_adc_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -hold 68 -from [get_clocks scan_clk] -to [get_clocks scan_adc_clk]
set_clock_uncertainty -hold 68 -from [get_clocks scan_adc_clk] -to [get_clocks scan_clk]

# shift mode
# Scan shift holds both test inputs high, which opens every clock gate and keeps the reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set adc_outside [at_mean_arrival scan_adc_clk]

# scan chains
# 3000 ps in covers a neighbour's chain output, which its 7000 ps out limits to 2700 ps, and 300 ps of wire
set chain_inputs [get_ports scan_in*]
set_input_delay {*}$scan_outside -max 3000 $chain_inputs
set_input_delay {*}$scan_outside -min 0 $chain_inputs
set chain_outputs [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 7000 $chain_outputs
set_output_delay {*}$scan_outside -min 0 $chain_outputs

# functional ports, on scan_clk at the top as well
set data_inputs [get_ports {pt_rdata* ring_rdata* cfg_req cfg_write cfg_addr* cfg_wdata* mark_ready timebase_start timebase_epoch*}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$adc_outside -max 3000 $adc_inputs
set_input_delay {*}$adc_outside -min 0 $adc_inputs
set data_outputs [get_ports {pt_clk_en ring_clk_en cfg_ack cfg_rdata* mark_valid mark_data* mark_active}]
set_output_delay {*}$scan_outside -max 7000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# macro ports
# These leave falling-edge registers half a scan period after the edge, and the top's macros take them on the
# next rising edge, so the top needs only its wire and the macros' setup: 2000 ps leaves the lane 3000 ps.
set macro_outputs [get_ports {pt_ren pt_raddr* pt_wen pt_waddr* pt_wdata* ring_ren ring_raddr* ring_wen ring_waddr* ring_wdata*}]
set_output_delay {*}$scan_outside -max 2000 $macro_outputs
set_output_delay {*}$scan_outside -min 0 $macro_outputs

# resets
# Each reset is asserted asynchronously and reaches only its two-stage synchronizer, which test_mode holds released.
# One scan period bounds the wire.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
# The reset pins have no clock, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]
