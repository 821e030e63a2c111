# Standard-cell power of the whole design over one window of the workload run, from its
# switching activity, with the lane's netlist linked under every lane instance.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tie_top

set lanes [get_cells -filter "ref_name == tie_lane" *]
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
if { $::env(CLOCK_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { $::env(CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_power -digits 6
