# One corner only: with several loaded, the fast view takes the slow clock-to-output.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(PARASITICS)

# the model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(LEVEL) $::env(TIMING_VIEW)
