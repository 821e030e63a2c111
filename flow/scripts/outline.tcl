# outline from the netlist, unless the configuration freezes it
if { [env_var_exists_and_non_empty DIE_AREA] } {
  return
}

source $::env(PROJECT_FLOW_DIR)/scripts/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as placed, with every flip-flop already counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)

# die height = aspect x die width, core = die less the margin all round
set core_area [expr { $cell_area / $utilization }]
set b [expr { 2.0 * $margin * ($aspect - 1.0) }]
set core_width [expr { (-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect) }]
set core_width [expr { round($core_width / $site_width) * $site_width }]
set core_height [expr { ($aspect * ($core_width + 2.0 * $margin)) - 2.0 * $margin }]
set core_height [expr { round($core_height / $row_height) * $row_height }]

set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "outline: cells %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
