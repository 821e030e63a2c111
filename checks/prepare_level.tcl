# a netlist with every port and, for a placed layout, estimated parasitics
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUTPUT)

if { $::env(SPEF_OUTPUT) ne "" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUTPUT)
}
puts "prepared [llength [get_cells *]] instances"
