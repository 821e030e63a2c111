# Each ADC clock's scan multiplexer, with its select inverter, stands in the strip under
# its lane, beside the lane's adc_clk pin. The placer had drawn them up to the macro band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { round(0.054 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]
set core [$block getCoreArea]
set strip_y [expr { [$core yMin] + 8 * $row_height }]

set placed 0
foreach lane [lane_instances] {
  regexp {(\d+)$} [$lane getName] -> channel
  set pin [[$lane findITerm adc_clk] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set mux [$block findInst "u_adc_clock_mux$channel.u_mux"]
  set inverter [$block findInst "u_adc_clock_mux$channel.u_select_inv"]
  $mux setLocation $x $strip_y
  $mux setPlacementStatus PLACED
  $inverter setLocation [expr { $x - 40 * $site_width }] $strip_y
  $inverter setPlacementStatus PLACED
  incr placed
}
utl::report "strip: $placed clock multiplexers placed under their lanes"
