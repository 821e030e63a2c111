source [file join [file dirname [info script]] scripts spare_plan.tcl]

# The floorplan check sources this part with its database open. Alone, it opens the
# database that it is given, for example a level's final layout.
set spares_alone [expr { [info procs miss] eq "" }]
if { $spares_alone } {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level $::env(LEVEL)
  set misses 0

  proc miss { text } {
    global misses
    puts "floorplan: $text"
    incr misses
  }
}
if { ![dict exists $::spare_levels $level] } {
  puts "floorplan: no spare plan for $level"
  exit 1
}
set spare_plan [dict get $::spare_levels $level]

# clusters by number
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^SPARE_C(\d+)_\w+$} $name -> number] } {
    dict lappend clusters $number $inst
  } elseif { [string match SPARE_* $name] } {
    miss "$name is named as a spare but belongs to no cluster"
  }
}

# one cluster a grid point, one beside each lane's north pins, two under each lane and one
# beside the register port
set lanes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tie_lane" } {
    incr lanes
  }
}
set planned [expr { [dict get $spare_plan columns] * [dict get $spare_plan rows] }]
foreach extra [dict get $spare_plan extras] {
  switch $extra {
    lane_pins { incr planned $lanes }
    lane_south { incr planned [expr { 2 * $lanes }] }
    register_port { incr planned }
    default { miss "the spare check knows no place $extra" }
  }
}
if { [dict size $clusters] != $planned } {
  miss "[dict size $clusters] spare clusters, the plan has $planned"
}

# every cluster's cells, pins, tie net, supplies and status
set kind_totals [dict create]
set centres {}
dict for {number insts} $clusters {
  set prefix SPARE_C$number
  set wanted [dict create ${prefix}_TIELO [list TIELO $::spare_tie_cell]]
  foreach {kind cell count} $::spare_kinds {
    for { set index 0 } { $index < $count } { incr index } {
      dict set wanted ${prefix}_${kind}_$index [list $kind $cell]
    }
  }

  set tie_net [$block findNet ${prefix}_TIE]
  if { $tie_net eq "NULL" } {
    miss "no tie net ${prefix}_TIE"
  } elseif { ![$tie_net isDoNotTouch] } {
    miss "${prefix}_TIE is not dont_touch"
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    if { ![dict exists $wanted $name] } {
      miss "$name ($master) is not in the plan's cluster"
      continue
    }
    lassign [dict get $wanted $name] kind cell
    dict unset wanted $name
    if { $master ne $cell } {
      miss "$name is $master, the plan has $cell"
      continue
    }
    dict incr kind_totals $kind

    if { [$inst getPlacementStatus] ne "FIRM" } {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if { $kind eq "FF" && [$inst isDoNotTouch] } {
      miss "$name is dont_touch, which stops the clock tree builder"
    } elseif { $kind ne "FF" && ![$inst isDoNotTouch] } {
      miss "$name is not dont_touch"
    }

    foreach iterm [$inst getITerms] {
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set type [$iterm getSigType]
      if { $type in {POWER GROUND} } {
        if { $net eq "NULL" || [$net getSigType] ne $type } {
          miss "$pin is not on a $type net"
        }
      } elseif { $kind eq "TIELO" || [$iterm getIoType] eq "INPUT" } {
        if { $tie_net eq "NULL" || $net ne $tie_net } {
          miss "$pin is [expr { $net eq "NULL" ? "open" : "on [$net getName]" }], not on ${prefix}_TIE"
        }
      } elseif { $net ne "NULL" } {
        miss "spare output $pin drives [$net getName]"
      }
    }
  }
  dict for {name entry} $wanted {
    miss "no [lindex $entry 1] $name"
  }

  # the tie cell drives the net, and only the cluster's spare inputs load it
  if { $tie_net ne "NULL" } {
    if { [llength [$tie_net getBTerms]] > 0 } {
      miss "${prefix}_TIE reaches a port"
    }
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [$inst getName] eq "${prefix}_TIELO" } {
        continue
      }
      if { ![string match ${prefix}_* [$inst getName]] || [$iterm getIoType] ne "INPUT" } {
        miss "${prefix}_TIE also reaches $pin"
      }
    }
  }
  lappend centres [list $number [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

# Reach: every point of the plan's regions, sampled at most 0.5 um apart and outside the
# macros, within the plan's distance of its nearest cluster centre.
set reach [dict get $spare_plan reach]
set obstacles [spare_obstacles $block 0]
set step [expr { 0.5 * $dbu }]
set farthest_um 0.0
foreach region [spare_reach_regions $block $level] {
  lassign $region region_x0 region_y0 region_x1 region_y1
  set columns [expr { max(1, int(ceil(($region_x1 - $region_x0) / $step))) }]
  set rows [expr { max(1, int(ceil(($region_y1 - $region_y0) / $step))) }]
  set farthest -1.0
  set points 0
  for { set column 0 } { $column <= $columns && [llength $centres] > 0 } { incr column } {
    set x [expr { $region_x0 + double($region_x1 - $region_x0) * $column / $columns }]
    for { set row 0 } { $row <= $rows } { incr row } {
      set y [expr { $region_y0 + double($region_y1 - $region_y0) * $row / $rows }]
      set covered 0
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set covered 1
          break
        }
      }
      if { $covered } {
        continue
      }
      incr points
      set nearest 1e30
      foreach centre $centres {
        lassign $centre number centre_x centre_y
        set distance [expr { ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2 }]
        if { $distance < $nearest } {
          set nearest $distance
          set nearest_number $number
        }
      }
      if { $nearest > $farthest } {
        set farthest $nearest
        set farthest_point [list [expr { $x / $dbu }] [expr { $y / $dbu }] $nearest_number]
      }
    }
  }

  set area [format "(%.2f, %.2f) to (%.2f, %.2f) um" [expr { $region_x0 / double($dbu) }] [expr { $region_y0 / double($dbu) }] \
    [expr { $region_x1 / double($dbu) }] [expr { $region_y1 / double($dbu) }]]
  if { $points == 0 } {
    miss "no point of the spare region $area sampled"
    set farthest_um Inf
    continue
  }
  set distance [expr { sqrt($farthest) / $dbu }]
  set farthest_um [expr { max($farthest_um, $distance) }]
  lassign $farthest_point x y number
  puts [format "spares: region %s, farthest of %d points at (%.2f, %.2f) um, %.2f um from the centre of SPARE_C%s" \
    $area $points $x $y $distance $number]
  if { $distance > $reach } {
    miss [format "a point at (%.2f, %.2f) um is %.2f um from its nearest spare cluster, the reach is %.1f um" \
      $x $y $distance $reach]
  }
}

set totals {}
foreach {kind cell count} [concat $::spare_kinds [list TIELO $::spare_tie_cell 1]] {
  lappend totals "$kind [expr { [dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0 }]"
}
puts [format "spares of %s: %d clusters (plan %d), %s, reach %.2f um (at most %.1f)" $level \
  [dict size $clusters] $planned [join $totals ", "] $farthest_um $reach]

if { $spares_alone } {
  puts "spare check of $level: $misses misses"
  if { $misses > 0 } {
    exit 1
  }
}
