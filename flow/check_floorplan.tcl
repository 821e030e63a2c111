source [file join [file dirname [info script]] scripts scan_cells.tcl]
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set misses 0

# Every miss is printed and fails the check, unless its key heads a row of signoff/pending,
# the list of open items, which then carries its figure and cause.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if { [regexp {^(\S+)\s} $line -> key] } {
      lappend pending_keys $key
    }
  }
  close $pending
}

proc miss { text { key "" } } {
  global misses pending_keys
  if { $key ne "" && $key in $pending_keys } {
    puts "floorplan: open, listed in signoff/pending as $key: $text"
    return
  }
  puts "floorplan: $text"
  incr misses
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# flow settings as the configuration gives them
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $config

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    return ""
  }
  return [dict get $settings $name]
}

# routing layers
set top_layer [dict get {tie_lane M5 tie_top M7} $level]
if { [setting MAX_ROUTING_LAYER] ne $top_layer } {
  miss "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the plan routes signals up to $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        set supply_layer [dict get {tie_lane M6 tie_top M9} $level]
        if { [$layer getName] ne $supply_layer } {
          miss "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif { [$layer getRoutingLevel] > $top_level } {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# pin sides
set die [$block getDieArea]
proc pin_side { bterm } {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [llength [$bterm getBPins]] == 0 } {
    miss "pin $name is not placed"
    continue
  }
  if { [string match adc_* $name] } {
    set wanted south
  } elseif { $level eq "tie_top" && [string match timebase_* $name] } {
    set wanted west
  } else {
    set wanted north
  }
  if { [pin_side $bterm] ne $wanted } {
    miss "pin $name on the [pin_side $bterm] edge, the plan puts it on the $wanted edge"
  }
}

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
if { $level eq "tie_lane" } {
  if { abs($die_height / $die_width - 2.0) > 0.02 } {
    miss [format "outline %.3f x %.3f um is not 1:2" $die_width $die_height]
  }
  if { $die_width * $die_height > 9112.5 + 0.01 } {
    miss [format "outline %.1f um2 is larger than the frozen 9112.5 um2" [expr { $die_width * $die_height }]]
  }
  set utilization [expr { 100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]]) }]
  if { $utilization < 56.0 || $utilization > 66.0 } {
    miss [format "placed utilization %.1f%% lies outside 56 to 66%%" $utilization] tie_lane-placed-utilization
  }
  puts [format "outline %.3f x %.3f um, placed utilization %.1f%%" $die_width $die_height $utilization]
}

# lanes, keep-outs and macro orientation at the top
if { $level eq "tie_top" } {
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "tie_lane" && [regexp {(\d+)$} [$inst getName] -> channel] } {
      lappend lanes [list $channel $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  if { [llength $lanes] != 8 } {
    miss "[llength $lanes] lanes, the plan has 8"
  }
  set previous ""
  foreach entry $lanes {
    lassign $entry channel lane
    set box [$lane getBBox]
    if { [$lane getOrient] ne "R0" } {
      miss "[$lane getName] in [$lane getOrient], lanes stand in R0"
    }
    set south_gap [um [expr { [$box yMin] - [$die yMin] }]]
    if { abs($south_gap - 6.0) > 0.3 } {
      miss [format "[$lane getName] stands %.2f um above the south edge, not 6" $south_gap]
    }
    if { $previous ne "" } {
      set gap [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $gap < 0 || $gap > 12.0 } {
        miss [format "channel west of [$lane getName] is %.2f um, at most 12" $gap]
      }
    }
    set previous $lane

    # pattern table west of the lane's middle, pins east; edge ring east of it, pins west
    set middle [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    foreach {pattern orient side} [list "u_pattern_table$channel." MY west "u_edge_ring$channel." R0 east] {
      set memory [$block findInst "${pattern}u_macro"]
      if { $memory eq "NULL" } {
        miss "no memory ${pattern}u_macro"
        continue
      }
      set memory_box [$memory getBBox]
      if { [$memory getOrient] ne $orient } {
        miss "[$memory getName] in [$memory getOrient], the plan has $orient"
      }
      if { $side eq "west" } {
        set channel_edge [um [expr { $middle - [$memory_box xMax] }]]
      } else {
        set channel_edge [um [expr { [$memory_box xMin] - $middle }]]
      }
      if { abs($channel_edge - 7.0) > 0.3 } {
        miss [format "[$memory getName] stands %.2f um from the lane's middle, not 7" $channel_edge]
      }
      set band_gap [um [expr { [$memory_box yMin] - [$box yMax] }]]
      if { $band_gap < 6.0 || $band_gap > 10.0 } {
        miss [format "[$memory getName] stands %.2f um above its lane, about 8 planned" $band_gap]
      }
    }
  }
}

if { $level eq "tie_top" } {
  foreach {name orient} {u_mark_list_a.u_macro MY u_mark_list_b.u_macro R0} {
    set memory [$block findInst $name]
    if { $memory eq "NULL" } {
      miss "no memory $name"
    } elseif { [$memory getOrient] ne $orient } {
      miss "$name in [$memory getOrient], the plan has $orient"
    }
  }
}

# scan: every flip-flop a scan cell with its enable on scan_en, and chains when stitched
# the port or cell pin that drives a net, through buffers and inverters, and the number
# of inversions on the way
proc source_of { net } {
  set inversions 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(CK)?INV} $master] } {
      incr inversions
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return [list $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Walks each chain back from its scan_out port to its segment input and holds it to the
# plan: every scan flip-flop on one chain, falling edges before rising ones, a lockup latch
# between flip-flops of one edge on two clock trees and none between opposite edges, and
# no chain ending on a synchronizer's first stage.
proc edge_of { inst } {
  return [expr { [regexp {^SDFL} [[$inst getMaster] getName]] ? "falling" : "rising" }]
}

proc check_chains { scan_cells } {
  global block
  set last_lane ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "tie_lane" && [regexp {(\d+)$} [$inst getName] -> channel] } {
      if { $last_lane eq "" || $channel > $last_channel } {
        set last_lane $inst
        set last_channel $channel
      }
    }
  }
  set seen [dict create]
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend chain_ports [$bterm getName]
    }
  }
  foreach port [lsort -dictionary $chain_ports] {
    regexp {\[(\d+)\]} $port -> chain
    set elements {}
    set source [lindex [source_of [[$block findBTerm $port] getNet]] 0]
    while { [string match *dbITerm $source] } {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^SDF} $master] } {
        lappend elements $inst
        set source [lindex [source_of [[$inst findITerm SI] getNet]] 0]
      } elseif { [regexp {^D[LH]Lx} $master] } {
        lappend elements $inst
        set source [lindex [source_of [[$inst findITerm D] getNet]] 0]
      } else {
        break
      }
    }
    if { $last_lane ne "" } {
      set expected "[$last_lane getName]/scan_out\[$chain\]"
    } else {
      set expected "scan_in\[$chain\]"
    }
    if { [string match *dbITerm $source] } {
      set reached "[[$source getInst] getName]/[[$source getMTerm] getName]"
    } elseif { [string match *dbBTerm $source] } {
      set reached [$source getName]
    } else {
      set reached "nothing"
    }
    if { $reached ne $expected } {
      miss "chain $chain starts at $reached, not $expected"
    }

    set elements [lreverse $elements]
    set last [lindex $elements end]
    if { [string match *stage1_q* [$last getName]] } {
      miss "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set previous ""
    set latch ""
    set flops 0
    foreach inst $elements {
      if { [regexp {^D[LH]Lx} [[$inst getMaster] getName]] } {
        set latch $inst
        continue
      }
      incr flops
      dict incr seen [$inst getName]
      if { [string match SPARE_* [$inst getName]] } {
        miss "chain $chain holds the spare [$inst getName]"
      }
      set tree [clock_source [[$inst findITerm CLK] getNet]]
      if { $previous ne "" } {
        lassign $previous previous_edge previous_tree
        set edge [edge_of $inst]
        if { $previous_edge eq "rising" && $edge eq "falling" } {
          miss "chain $chain returns to a falling edge at [$inst getName]"
        }
        set needs_lockup [expr { $previous_edge eq $edge && $previous_tree ne $tree }]
        if { $needs_lockup && $latch eq "" } {
          miss "chain $chain passes from $previous_tree to $tree at [$inst getName] without a lockup"
        } elseif { !$needs_lockup && $latch ne "" } {
          miss "chain $chain has the lockup [$latch getName] where no clock tree changes"
        }
      }
      set previous [list [edge_of $inst] $tree]
      set latch ""
    }
    puts "scan: chain $chain holds $flops flip-flops"
  }
  dict for {name count} $seen {
    if { $count > 1 } {
      miss "$name stands on $count chains"
    }
  }
  if { [dict size $seen] != $scan_cells } {
    miss "the chains hold [dict size $seen] of $scan_cells scan flip-flops"
  }
}

# Spare flip-flops join no chain and keep their scan pins tied, so they are counted
# apart here and held to their plan by the spare part below.
set scan_enable [$block findBTerm scan_en]
set plain 0
set scan_cells 0
set spare_flops 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SPARE_* [$inst getName]] } {
    incr spare_flops [regexp {^(SDF|DFF)} $master]
  } elseif { [regexp {^DFF[HL]QN} $master] } {
    incr plain
  } elseif { [regexp {^SDF[HL]} $master] } {
    incr scan_cells
    lassign [source_of [[$inst findITerm SE] getNet]] source inversions
    if { $source ne $scan_enable || $inversions % 2 } {
      miss "[$inst getName] has its scan enable off scan_en"
    }
    set source [lindex [source_of [[$inst findITerm SI] getNet]] 0]
    if { [string match *dbITerm $source] && [$source getInst] eq $inst } {
      incr unstitched
    }
  }
}
if { $plain > 0 } {
  miss "$plain flip-flops have no scan twin"
}
puts "scan: $spare_flops spare flip-flops left out of the scan count"
if { $unstitched == $scan_cells } {
  puts "scan: $scan_cells scan flip-flops, chains not stitched yet"
} elseif { $unstitched > 0 } {
  miss "$unstitched of $scan_cells scan flip-flops are left out of the chains"
} else {
  check_chains $scan_cells
}

source [file join [file dirname [info script]] check_spares.tcl]

puts "floorplan check of $level: $misses misses"
if { $misses > 0 } {
  exit 1
}
