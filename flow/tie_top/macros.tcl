source $::env(PROJECT_FLOW_DIR)/tie_top/places.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster tie_lane]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
set band_y [band_bottom]
set half_channel [expr { $::env(MEMORY_CHANNEL) / 2.0 }]

proc memory_of { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 901 "no instance matches $pattern"
}

proc width_of { inst } {
  return [expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# The memories' pins lie on M4 at one edge, and their obstructions leave M5 open. The
# router then came down from M5 inside the memory, beside the ends of its M4 supply bars,
# and broke M4's spacing rules there. An M5 blockage along the pin edge keeps the way in
# on M4 from outside.
proc block_pin_edge { inst } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set depth [expr { round(0.3 * $dbu) }]
  if { [$inst getOrient] in {MY R180} } {
    set x1 [expr { [$box xMax] - $depth }]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr { [$box xMin] + $depth }]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
}

# lanes
set channel 0
foreach lane [lane_instances] {
  lassign [lane_origin $channel] x y
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0
  $lane setPlacementStatus FIRM

  # pattern table west of the lane's middle with its pins east, edge ring east with its pins west
  set middle [expr { $x + $lane_width / 2.0 }]
  set table [memory_of "^u_pattern_table$channel\\."]
  set ring [memory_of "^u_edge_ring$channel\\."]
  place_macro -macro_name [$table getName] -orientation MY \
    -location [list [expr { $middle - $half_channel - [width_of $table] }] $band_y]
  place_macro -macro_name [$ring getName] -orientation R0 \
    -location [list [expr { $middle + $half_channel }] $band_y]
  $table setPlacementStatus FIRM
  $ring setPlacementStatus FIRM
  incr channel
}

# mark lists in the middle of the band, pins towards their own channel
set die_middle [expr { double([[$block getDieArea] xMax]) / $dbu / 2.0 }]
set list_a [memory_of {^u_mark_list_a\.}]
set list_b [memory_of {^u_mark_list_b\.}]
place_macro -macro_name [$list_a getName] -orientation MY \
  -location [list [expr { $die_middle - $::env(MARK_LIST_CHANNEL) / 2.0 - [width_of $list_a] }] $band_y]
place_macro -macro_name [$list_b getName] -orientation R0 \
  -location [list [expr { $die_middle + $::env(MARK_LIST_CHANNEL) / 2.0 }] $band_y]
$list_a setPlacementStatus FIRM
$list_b setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if { [string match fakeregfile* [[$inst getMaster] getName]] } {
    block_pin_edge $inst
  }
}

