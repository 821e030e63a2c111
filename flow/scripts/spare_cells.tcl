# Spare-cell clusters after global placement. Each cluster stands at its place in a block of
# three rows that the detailed placer legalizes with the rest. Every input is held by the
# cluster's tie-low cell and every output is left open. Gates, the tie cell and its net are
# dont_touch, so that no repair takes them. The flip-flops stay free, since a dont_touch
# flip-flop stops the tree builder; their clock pins are tied, so they are no sinks.
source $::env(PROJECT_FLOW_DIR)/scripts/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set site_width [expr { round(0.054 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# grid places over the level's region
lassign [spare_region $block $level] region_x0 region_y0 region_x1 region_y1
set columns [dict get $::spare_levels $level columns]
set rows [dict get $::spare_levels $level rows]
set places {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend places [list [expr { round($region_x0 + ($column + 0.5) * ($region_x1 - $region_x0) / $columns) }] \
      [expr { round($region_y0 + ($row + 0.5) * ($region_y1 - $region_y0) / $rows) }]]
  }
}

# places beside the lanes' north pins, under the lanes in the south strip and beside the
# register port
foreach extra [dict get $::spare_levels $level extras] {
  switch $extra {
    lane_pins {
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ne "tie_lane" } {
          continue
        }
        set top [[$inst getBBox] yMax]
        set sum 0
        set count 0
        foreach iterm [$inst getITerms] {
          set box [$iterm getBBox]
          if { [$box yMax] >= $top - $row_height } {
            set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2 }]
            incr count
          }
        }
        lappend places [list [expr { round($sum / $count) }] [expr { $top + 3 * $dbu }]]
      }
    }
    lane_south {
      set core [$block getCoreArea]
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq "tie_lane" } {
          set box [$inst getBBox]
          set y [expr { ([$core yMin] + [$box yMin]) / 2 }]
          lappend places [list [expr { [$box xMin] + [$box getDX] / 4 }] $y] [list [expr { [$box xMin] + 3 * [$box getDX] / 4 }] $y]
        }
      }
    }
    register_port {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach inst [$block getInsts] {
        if { [string match "u_register_port.*" [$inst getName]] } {
          lassign [$inst getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
      lappend places [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
    }
  }
}

# A place on a macro or a lane moves to the nearest side of its box, and every place stays
# a block's width inside the core.
set core [$block getCoreArea]
set obstacles [spare_obstacles $block [expr { 3 * $dbu }]]
set moved {}
foreach place $places {
  lassign $place x y
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set best [lindex [lsort -real -index 0 [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]] 0]
      lassign $best -> x y
    }
  }
  set x [expr { min(max($x, [$core xMin] + 3 * $dbu), [$core xMax] - 3 * $dbu) }]
  set y [expr { min(max($y, [$core yMin] + 3 * $row_height), [$core yMax] - 3 * $row_height) }]
  lappend moved [list $x $y]
}

# one cluster a place, in three rows of about 2 um
set cluster 0
foreach place $moved {
  lassign $place centre_x centre_y
  set name [format "SPARE_C%02d" $cluster]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${name}_TIELO]
  set tie_net [odb::dbNet_create $block ${name}_TIE]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach { kind cell count } $::spare_kinds {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set row_x [list 0 0 0]
  set widths 0
  foreach inst $cells {
    set widths [expr { $widths + [[$inst getMaster] getWidth] }]
  }
  set span [expr { (round($widths / 3.0 / $site_width) + 2) * $site_width }]
  set left [expr { [$core xMin] + int(($centre_x - $span / 2 - [$core xMin]) / $site_width) * $site_width }]
  set bottom [expr { [$core yMin] + (int(($centre_y - [$core yMin]) / $row_height) - 1) * $row_height }]
  set row 0
  foreach inst $cells {
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setLocation [expr { $left + [lindex $row_x $row] }] [expr { $bottom + $row * $row_height }]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr { [lindex $row_x $row] + [[$inst getMaster] getWidth] }]
    set row [expr { [lindex $row_x $row] >= $span ? min($row + 1, 2) : $row }]
  }
  foreach inst $cells {
    if { ![string match "*_FF_*" [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
utl::report "spares: $cluster clusters of [llength $cells] cells"
