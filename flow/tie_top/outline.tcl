# The die follows from the lane's size: the lanes in a row above the south strip, the
# macro band above them and a strip along the north edge.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lane_master [$db findMaster tie_lane]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
set lane_height [expr { double([$lane_master getHeight]) / $dbu }]
set lane_count 0
set band_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $master eq $lane_master } {
    incr lane_count
  } elseif { [$master isBlock] } {
    set band_height [expr { max($band_height, double([$master getHeight]) / $dbu) }]
  }
}

set row_width [expr { $lane_count * $lane_width + ($lane_count - 1) * $::env(LANE_CHANNEL) }]
set die_width [expr { $row_width + 2 * $::env(DIE_SIDE_STRIP) }]
set die_height [expr { $::env(DIE_SOUTH_STRIP) + $lane_height + $::env(BAND_GAP) + $band_height + $::env(DIE_NORTH_STRIP) }]

# whole sites and rows inside the margin
set margin $::env(OUTLINE_MARGIN)
set die_width [expr { ceil(($die_width - 2 * $margin) / 0.054) * 0.054 + 2 * $margin }]
set die_height [expr { ceil(($die_height - 2 * $margin) / 0.27) * 0.27 + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "outline: %d lanes of %.3f x %.3f um, band %.3f um high, die %.3f x %.3f um" \
  $lane_count $lane_width $lane_height $band_height $die_width $die_height]
