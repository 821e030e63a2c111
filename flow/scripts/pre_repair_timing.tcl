source $::env(PROJECT_FLOW_DIR)/scripts/dont_use.tcl

# spares keep their legal places through every later step
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "SPARE_*" [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "spares: $fixed cells fixed in place"
