# The lane's abstract and one corner's timing view from the routed lane. One corner is
# loaded a session, since with several every view takes the slow clock-to-output.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $::env(PARASITICS) ne "" } {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics -placement
}

# the model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tie_lane_$::env(CORNER_NAME) -cell_name tie_lane $::env(TIMING_VIEW)

if { $::env(ABSTRACT) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
