foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# the read data bits that the change touches, and the whole level
set changed {}
foreach bit {3 16 17} {
  lappend changed [get_pins -of_objects [get_cells "u_register_port.reg_rdata\\\[$bit\\\]*"] -filter "name == D"]
}
puts "corner $::env(CORNER_NAME)"
report_checks -path_delay $::env(PATH_DELAY) -to $changed -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $::env(PATH_DELAY) -to $changed -digits 1
report_worst_slack -$::env(PATH_DELAY) -digits 1
