# memory clock pins back on their gates
foreach entry $::memory_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}
utl::report "clock tree: [llength $::memory_clock_pins] memory clock pins reconnected"
foreach entry $::branch_gate_pins {
  lassign $entry iterm net
  $iterm connect $net
}
source $::env(PROJECT_FLOW_DIR)/tie_top/memory_clocks.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/port_buffers.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/branch_clocks.tcl

# Port budgets count from the built tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# In shift the stream's outputs count from the scan clock's mean arrival over all the top's
# registers, which the core branch's delay chains put after the stream side's own registers.
# The functional constraints carry no scan clock, so the offset is measured here with the
# scan clock selected, at the fast corner.
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set shift_sinks [dict get [::clock_arrival::sinks scan_clk] fast]
set stream_sinks [dict filter $shift_sinks script {pin latency} {
  string match u_mark_stream.* [get_full_name [$pin instance]]
}]
set stream_offset [expr {[::clock_arrival::mean $shift_sinks] - [::clock_arrival::mean $stream_sinks]}]
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports test_mode]

# The stream's outputs are repaired for that offset with the 8 ps of hold uncertainty and
# 15 ps more, or for the functional 75 ps where that is larger.
set stream_hold [expr {max(75.0, $stream_offset + 8.0 + 15.0)}]
utl::report [format "stream outputs: shift offset %.1f ps at FF over %d registers, hold repaired for %.1f ps" \
  $stream_offset [dict size $stream_sinks] $stream_hold]
set_output_delay {*}[at_mean_arrival mem_clk] -min [expr {-$stream_hold}] [get_ports {mark_tdata* mark_tvalid mark_tlast}]

# In shift the timebase inputs count from the scan clock's mean arrival, which lies before the
# core branch's, and with the functional repair alone their paths into the west stage missed
# hold by up to 1.7 ps at FF (first layout of release 1.3). Their hold is repaired for 15 ps
# more once the tree stands, so that placement stays as the functional constraints make it.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {timebase_start timebase_epoch*}]

# setup and hold at every corner
repair_timing_helper
detailed_placement
