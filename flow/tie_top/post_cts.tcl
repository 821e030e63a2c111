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

source $::env(PROJECT_FLOW_DIR)/scripts/post_cts.tcl
