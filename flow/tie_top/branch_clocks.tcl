# The copies of the branch gate are balanced once the tree stands. The builder sees a copy's
# clock input as a leaf and knows nothing of the gates and registers below it, and it delays
# each leaf to the lanes' registers with buffers on the free clock, which run while the branch
# is closed. Each copy in turn takes instead the tap of the free tree within reach and the
# chain of delay buffers below it that bring its sinks, the lanes' registers and the other
# memories closest to the lanes' registers at the slow and fast corners. A lane's registers
# are its clock pin plus the internal latency of the lane's timing view.

# internal latency of the lane's core_clk at a given input slew, from its view of a corner
proc view_latency { corner slew } {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *tie_lane_$corner.lib $path] } {
      set stream [open $path]
      set text [read $stream]
      close $stream
    }
  }
  set start [string first {pin("core_clk")} $text]
  set start [string first "max_clock_tree_path" $text $start]
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for { set index 1 } { $index < [llength $slews] - 1 } { incr index } {
    if { $slew < [lindex $slews $index] } {
      break
    }
  }
  set low [lindex $slews [expr { $index - 1 }]]
  set high [lindex $slews $index]
  set fraction [expr { ($slew - $low) / ($high - $low) }]
  return [expr { [lindex $values [expr { $index - 1 }]] + $fraction * ([lindex $values $index] - [lindex $values [expr { $index - 1 }]]) }]
}

proc corner_arrival { scene pin } {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if { [regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  error "branch clocks: no arrival at [get_full_name $pin]"
}

# Cost of a tree: at the slow and fast corners, the squared distance of each group's mean
# arrival from the lanes' registers' mean, summed over the lanes' registers, the sinks below
# each copy and the memories on gates of their own; and the spread of those means, the larger
# of the two corners. A large group is represented by an even sample of its pins.
proc tree_cost { } {
  set cost 0.0
  set worst 0.0
  foreach scene {slow fast} {
    set lanes {}
    foreach entry $::lane_pins {
      lassign $entry pin latency
      lappend lanes [expr { [corner_arrival $scene $pin] + [dict get $latency $scene] }]
    }
    set target [expr { [tcl::mathop::+ {*}$lanes] / [llength $lanes] }]
    set means $lanes
    foreach group $::groups {
      set sum 0.0
      foreach pin $group {
        set sum [expr { $sum + [corner_arrival $scene $pin] }]
      }
      lappend means [expr { $sum / [llength $group] }]
    }
    foreach mean $means {
      set cost [expr { $cost + ($mean - $target) ** 2 }]
    }
    set worst [expr { max($worst, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]) }]
  }
  return [list $cost $worst]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [corner_arrival slow $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc lane_target { } {
  set sum 0.0
  foreach entry $::lane_pins {
    lassign $entry pin latency
    set sum [expr { $sum + [corner_arrival slow $pin] + [dict get $latency slow] }]
  }
  return [expr { $sum / [llength $::lane_pins] }]
}

proc sample { pins count } {
  if { [llength $pins] <= $count } {
    return $pins
  }
  set step [expr { double([llength $pins]) / $count }]
  set picked {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend picked [lindex $pins [expr { int($index * $step) }]]
  }
  return $picked
}

# clock pins of the registers and memories below a net, through buffers and gates
proc sinks_below { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] } {
        set output [expr { [string match ICG* $master] ? "GCLK" : "Y" }]
        set below [[$inst findITerm $output] getNet]
        if { $below ne "NULL" } {
          lappend nets $below
        }
      } elseif { [$iterm isClocked] } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::lane_pins {}
foreach lane [get_cells -filter "ref_name == tie_lane" *] {
  set pin [get_pins [get_full_name $lane]/core_clk]
  set latency [dict create]
  foreach corner {slow fast} {
    dict set latency $corner [view_latency $corner [get_property $pin slew_max]]
  }
  lappend ::lane_pins [list $pin $latency]
}

set copies {}
foreach inst [$block getInsts] {
  if { [string match u_branch_gate_*.u_icg [$inst getName]] } {
    lappend copies $inst
  }
}
set root [[[lindex $copies 0] findITerm CLK] getNet]
while { 1 } {
  set driver [net_driver $root]
  if { $driver eq "" || ![string match clkbuf* [[$driver getInst] getName]] } {
    break
  }
  set root [[[$driver getInst] findITerm A] getNet]
}

# taps: the free tree's nets three levels below the root buffer and lower, except those of
# the lanes' pins. A copy's wire on the trunk's upper levels, or on a lane's pin, upsets the
# balance of the lanes.
proc free_taps { root } {
  set lane_master [[ord::get_db] findMaster tie_lane]
  set taps {}
  set nets [list [list $root 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    set lane_pin 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] getMaster] eq $lane_master } {
        set lane_pin 1
      }
    }
    if { $driver ne "" && [string match clkbuf* [[$driver getInst] getName]] && !$lane_pin && $depth >= 3 } {
      lappend taps $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match clkbuf* [$inst getName]] } {
        lappend nets [list [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return $taps
}

# groups: the sinks below each copy, and each memory on a gate of the free tree
set ::groups {}
foreach copy $copies {
  lappend ::groups [sample [sinks_below [[$copy findITerm GCLK] getNet]] 16]
}
foreach inst [$block getInsts] {
  if { [string match fakeregfile* [[$inst getMaster] getName]] } {
    set pin [get_pins [$inst getName]/wclk]
    if { [arrival_clock $pin] eq "core_clk" } {
      lappend ::groups [list $pin]
    }
  }
}

proc tap_distance { net inst } {
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  lassign [$inst getLocation] u v
  return [expr { abs($x - $u) + abs($y - $v) }]
}

# a chain of delay buffers between a copy and the loads it had after the tree
proc set_chain { copy loads count trim } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$copy getName]
  set output [[$copy findITerm GCLK] getNet]
  foreach inst [$block getInsts] {
    if { [string match "${name}_delay*" [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach iterm $loads {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  set masters [lrepeat $count BUFx4f_ASAP7_75t_L]
  if { $trim } {
    lappend masters BUFx2_ASAP7_75t_L
  }
  lassign [$copy getLocation] x y
  set net $output
  set index 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_delay$index"]
    set below [odb::dbNet_create $block "${name}_delay${index}_net"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    set net $below
    incr index
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# buffers of the free tree left without a load once a copy has moved
proc remove_unloaded { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![string match clkbuf* [$driver getName]] } {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Each copy in turn moves to an earlier tap of the free tree, and the delay that the builder
# had put above it, on the free clock, goes below it as a chain of buffers that stops with
# the branch. The buffers left without a load above are removed.
set tap_reach [expr { 150 * $dbu }]
set step_ps 14.0
foreach copy $copies {
  set master [expr { [$copy getName] eq "u_branch_gate_centre.u_icg" ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L" }]
  $copy swapMaster [$db findMaster $master]
}
lassign [tree_cost] cost worst
utl::report [format "branch clocks: cost %.0f ps2, spread of the groups %.1f ps after the tree" $cost $worst]
foreach copy $copies {
  set clock_input [$copy findITerm CLK]
  set first_tap [$clock_input getNet]
  set loads {}
  foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  set pins [sample [sinks_below [[$copy findITerm GCLK] getNet]] 16]

  set best ""
  set best_cost 1e12
  foreach tap [free_taps $root] {
    if { [tap_distance $tap $copy] > $tap_reach && $tap ne $first_tap } {
      continue
    }
    $clock_input disconnect
    $clock_input connect $tap
    set_chain $copy $loads 0 0
    set gap [expr { [mean_arrival $pins] - [lane_target] }]
    set center [expr { max(0, int(round(-$gap / $step_ps))) }]
    foreach count [list [expr { $center - 2 }] [expr { $center - 1 }] $center [expr { $center + 1 }] [expr { $center + 2 }]] {
      if { $count < 0 } {
        continue
      }
      foreach trim {0 1} {
        set_chain $copy $loads $count $trim
        lassign [tree_cost] cost worst
        if { $cost < $best_cost } {
          set best_cost $cost
          set best_worst $worst
          set best [list $tap $count $trim]
        }
      }
    }
  }
  lassign $best tap count trim
  $clock_input disconnect
  $clock_input connect $tap
  set_chain $copy $loads $count $trim
  if { $tap ne $first_tap } {
    remove_unloaded $first_tap
  }
  utl::report [format "branch clocks: %s on %s, %d delay buffers%s below it, cost %.0f ps2, spread %.1f ps" \
    [$copy getName] [$tap getName] $count [expr { $trim ? " and a trim buffer" : "" }] $best_cost $best_worst]
}

# The registers that stay on the free clock (synchronizers, reset hold, the enable's
# registers, the timebase's west stage) were delayed to the lanes' registers by long chains
# of the builder's large buffers, which run while the branch is closed. Each cluster of them
# takes one chain of small buffers from a tap near it instead. A cluster's registers lie
# less than 50 um apart in x. With 100 um, one last stage drove registers 185 um apart and
# broke the clock slew limit (101.7 ps against 60 at TT in the closing run of release 1.1);
# a register farther out that shared the chain and had a last stage of its own came 100 ps
# after the lanes' registers (run record *Top: idle power of the top's own cells*, trials
# 13 and 14).
set free_sinks {}
foreach tap [free_taps $root] {
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [string match clkbuf* [$inst getName]] || [lsearch -exact $copies $inst] >= 0 } {
      continue
    }
    lappend free_sinks [list [lindex [$inst getLocation] 0] $iterm]
  }
}

# lists of the clock pins of sinks sorted by x, split where two neighbours lie more than
# a gap apart
proc split_by_x { entries gap } {
  set parts {}
  set part {}
  set last_x ""
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x iterm
    if { $last_x ne "" && $x - $last_x > $gap } {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    set last_x $x
  }
  if { [llength $part] > 0 } {
    lappend parts $part
  }
  return $parts
}

proc centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

proc iterms_of { entries } {
  set iterms {}
  foreach entry $entries {
    lappend iterms [lindex $entry 1]
  }
  return $iterms
}

# a chain of small buffers at (x, y) from a tap to a cluster's clock pins, the last stage
# of the given master
proc set_feed { name tap count x y loads last } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if { [string match "${name}_*" [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach iterm $loads {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  set net $tap
  for { set index 0 } { $index < $count } { incr index } {
    set master [expr { $index == $count - 1 ? $last : "BUFx2_ASAP7_75t_L" }]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_$index"]
    set below [odb::dbNet_create $block "${name}_${index}_net"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    set net $below
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

proc group_slew { group } {
  set slew 0.0
  foreach iterm $group {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return $slew
}

# A gate's registers lie an ICG's delay behind its clock pin, so gates and plain registers
# take chains of their own. Sharing one chain, the timebase's west start register came 72 ps
# before the mean of the port registers at SS (first layout of release 1.3).
set free_gates {}
set free_registers {}
foreach entry $free_sinks {
  if { [string match ICG* [[[[lindex $entry 1] getInst] getMaster] getName]] } {
    lappend free_gates $entry
  } else {
    lappend free_registers $entry
  }
}
set free_clusters [concat [split_by_x $free_registers [expr { 50 * $dbu }]] [split_by_x $free_gates [expr { 50 * $dbu }]]]

set index 0
foreach cluster_entries $free_clusters {
  set cluster [iterms_of $cluster_entries]
  lassign [centre $cluster] x y
  set pins {}
  foreach iterm $cluster {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set pins [concat $pins [sinks_below [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set old_nets {}
  foreach iterm $cluster {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }
  set name "free_clock$index"
  lappend ::groups [sample $pins 16]

  # The last stage is the smallest buffer that keeps the cluster's clock pins under 40 ps of
  # slew on the estimate at placement (slow corner, the tree's M5 wires), the largest where
  # none does. That estimate reads high: 71.8 ps for a BUFx12f whose 19 registers read
  # 38.2 ps at TT in sign-off (trial 13).
  set near ""
  set near_distance 1e12
  foreach tap [free_taps $root] {
    lassign [[[net_driver $tap] getInst] getLocation] u v
    if { abs($u - $x) + abs($v - $y) < $near_distance } {
      set near_distance [expr { abs($u - $x) + abs($v - $y) }]
      set near $tap
    }
  }
  foreach last {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    set_feed $name $near 2 $x $y $cluster $last
    set slew [group_slew $cluster]
    if { $slew < 40.0 } {
      break
    }
  }
  utl::report [format "branch clocks: last stage %s for %d registers on the free clock, slew %.1f ps" \
    $last [llength $cluster] $slew]

  set best ""
  set best_cost 1e12
  foreach tap [free_taps $root] {
    lassign [[[net_driver $tap] getInst] getLocation] u v
    if { abs($u - $x) + abs($v - $y) > $tap_reach } {
      continue
    }
    set_feed $name $tap 1 $x $y $cluster $last
    set gap [expr { [mean_arrival $pins] - [lane_target] }]
    set center [expr { max(1, 1 + int(round(-$gap / $step_ps))) }]
    foreach count [list [expr { $center - 1 }] $center [expr { $center + 1 }]] {
      if { $count < 1 } {
        continue
      }
      set_feed $name $tap $count $x $y $cluster $last
      lassign [tree_cost] cost worst
      if { $cost < $best_cost } {
        set best_cost $cost
        set best_worst $worst
        set best [list $tap $count]
      }
    }
  }
  lassign $best tap count
  set_feed $name $tap $count $x $y $cluster $last
  utl::report [format "branch clocks: %d registers on the free clock fed from %s through %d buffers, cost %.0f ps2, spread %.1f ps" \
    [llength $cluster] [$tap getName] $count $best_cost $best_worst]
  incr index
}
