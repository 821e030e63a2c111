# Setup and hold of the whole design in one mode and corner: the top's netlist with the
# lane's netlist linked under every lane instance, each level's parasitics, and the top's
# constraints of the mode.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tie_top

# parasitics, the lane's once for each instance
set lanes [get_cells -filter "ref_name == tie_lane" *]
if { [llength $lanes] != 8 } {
  puts "flat: found [llength $lanes] lane instances, not 8"
  exit 1
}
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

puts "flat: cells [llength [get_cells -hierarchical *]]"
foreach {kind limit} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $limit]]
  puts [format "flat: %s %.1f" $kind $slack]
  report_checks -path_delay $limit -group_path_count 3 -format end -digits 1
}
report_checks -path_delay min -digits 1 -fields {slew cap}
