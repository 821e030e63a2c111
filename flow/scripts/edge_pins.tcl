# Spreads the ports of an ordered list of groups evenly along one edge of the die, west to
# east or south to north, with successive pins on successive layers of the list. Each pin
# sits on a track of its layer.
proc place_edge_pins { edge span groups layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  set names {}
  foreach group $groups {
    foreach pattern $group {
      set ports {}
      foreach port [get_ports -quiet $pattern] {
        lappend ports [get_name $port]
      }
      foreach port [lsort -dictionary $ports] {
        if { [lsearch -exact $names $port] < 0 } {
          lappend names $port
        }
      }
    }
  }
  if { [llength $names] == 0 } {
    return
  }

  lassign $span start end
  set pitch [expr { ($end - $start) / [llength $names] }]
  switch $edge {
    top { set fixed [expr { double([$die yMax]) / $dbu }] }
    bottom { set fixed [expr { double([$die yMin]) / $dbu }] }
    left { set fixed [expr { double([$die xMin]) / $dbu }] }
    right { set fixed [expr { double([$die xMax]) / $dbu }] }
  }
  set along_x [expr { $edge in {top bottom} }]

  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [$tech findLayer $layer_name]
    set width [expr { double([$layer getWidth]) / $dbu }]
    set track_grid [$block findTrackGrid $layer]
    if { $along_x } {
      set grid [$track_grid getGridX]
    } else {
      set grid [$track_grid getGridY]
    }
    set track_origin [expr { double([lindex $grid 0]) / $dbu }]
    set track_pitch [expr { double([lindex $grid 1] - [lindex $grid 0]) / $dbu }]
    set place [expr { $start + ($index + 0.5) * $pitch }]
    set place [expr { $track_origin + round(($place - $track_origin) / $track_pitch) * $track_pitch }]
    if { $along_x } {
      place_pin -pin_name $name -layer $layer_name -location [list $place $fixed] \
        -pin_size [list $width [expr { 4 * $width }]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $fixed $place] \
        -pin_size [list [expr { 4 * $width }] $width] -force_to_die_boundary
    }
    incr index
  }
  utl::report [format "pins: %d on the %s edge from %.3f to %.3f um" [llength $names] $edge $start $end]
}
