define_corners {*}$::env(CORNER_NAMES)
foreach corner $::env(CORNER_NAMES) {
  foreach lib $::env([string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# extracted parasitics where given, else global routes, else placement
if { [info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" } {
  read_spef $::env(PARASITICS)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner $::env(CORNER_NAMES) {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 1
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
puts "all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
