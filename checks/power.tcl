foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tie_top

# lane netlist and parasitics under every lane instance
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
report_activity_annotation
report_power -digits 6

# each lane's cells, then the top's own cells without the memories
foreach lane $lanes {
  report_power -instances $lane -digits 6 -format json > $::env(REPORTS)/[get_full_name $lane].json
}
set own [get_cells -filter "is_hierarchical == false && is_memory == false" *]
report_power -instances $own -digits 6 -format json > $::env(REPORTS)/top.json
