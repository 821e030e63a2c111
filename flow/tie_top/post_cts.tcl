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

# In shift the timebase inputs count from the scan clock's mean arrival, which lies before the
# core branch's, and with the functional repair alone their paths into the west stage missed
# hold by up to 1.7 ps at FF (first layout of release 1.3). Their hold is repaired for 15 ps
# more once the tree stands, so that placement stays as the functional constraints make it.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {timebase_start timebase_epoch*}]

# setup and hold at every corner
repair_timing_helper
detailed_placement
