set level [lindex $argv 0]
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# slow corner first: it sets the units
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEF) {
  read_lef $lef
}

# registers stay as written, so that sign-off's register check and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $level {*}$env(SYNTH_SOURCES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
