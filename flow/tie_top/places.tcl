# Places of the lanes and of the macros over them, shared by the pin and macro scripts.
# Lanes stand in channel order west to east; each lane's pattern table and edge ring face
# each other across a channel over the lane's middle, and the mark lists stand in the middle
# of the band, facing each other across a channel that leads to the north edge.
proc lane_instances { } {
  set db [ord::get_db]
  set lane_master [$db findMaster tie_lane]
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getMaster] eq $lane_master && [regexp {(\d+)$} [$inst getName] -> channel] } {
      lappend lanes [list $channel $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $lanes] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc lane_origin { channel } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_master [[ord::get_db] findMaster tie_lane]
  set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
  set margin $::env(OUTLINE_MARGIN)
  set x [expr { $::env(DIE_SIDE_STRIP) + $channel * ($lane_width + $::env(LANE_CHANNEL)) }]
  set x [expr { $margin + round(($x - $margin) / 0.054) * 0.054 }]
  set y [expr { $margin + round(($::env(DIE_SOUTH_STRIP) - $margin) / 0.27) * 0.27 }]
  return [list $x $y]
}

proc band_bottom { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_master [[ord::get_db] findMaster tie_lane]
  set lane_height [expr { double([$lane_master getHeight]) / $dbu }]
  set y [expr { [lindex [lane_origin 0] 1] + $lane_height + $::env(BAND_GAP) }]
  return [expr { $::env(OUTLINE_MARGIN) + round(($y - $::env(OUTLINE_MARGIN)) / 0.27) * 0.27 }]
}
