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

# starting utilization in the frozen outline
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_width [expr { $core_x2 - $core_x1 }]
set core_height [expr { $core_y2 - $core_y1 }]
set utilization [expr { 100.0 * $cell_area / ($core_width * $core_height) }]
utl::report [format "outline: cells %.1f um2 with scan, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $core_width $core_height $utilization]
