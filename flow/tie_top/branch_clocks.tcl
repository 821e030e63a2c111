# The copies of the branch gate are balanced once the tree stands. The builder sees a copy's
# clock input as a leaf and knows nothing of the gates and registers below it, so each copy in
# turn takes the tap of the free tree within reach, its drive strength and at most one delay
# buffer that bring its sinks, the lanes' registers and the other memories closest to the
# lanes' registers at the slow and fast corners. A lane's registers are its clock pin plus the
# internal latency of the lane's timing view.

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

# taps: the free tree's nets from the root buffer down, except those of the lanes' pins,
# whose balance a copy's load would upset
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
set taps {}
set nets [list $root]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [net_driver $net]
  set lane_pin 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] eq [$db findMaster tie_lane] } {
      set lane_pin 1
    }
  }
  if { $driver ne "" && [string match clkbuf* [[$driver getInst] getName]] && !$lane_pin } {
    lappend taps $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match clkbuf* [$inst getName]] } {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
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

set tap_reach [expr { 150 * $dbu }]
set delay_masters {none BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set copy_masters {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}
lassign [tree_cost] cost worst
utl::report [format "branch clocks: cost %.0f ps2, spread of the groups %.1f ps after the tree" $cost $worst]
foreach copy $copies {
  set clock_input [$copy findITerm CLK]
  set first_tap [$clock_input getNet]

  # a delay buffer beside the copy, kept only where it is chosen
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "[$copy getName]_delay"]
  set delay_net [odb::dbNet_create $block "[$copy getName]_delay_net"]
  lassign [$copy getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm Y] connect $delay_net

  set best ""
  set best_cost 1e12
  foreach tap $taps {
    if { [tap_distance $tap $copy] > $tap_reach && $tap ne $first_tap } {
      continue
    }
    foreach delay_master $delay_masters {
      foreach copy_master $copy_masters {
        $copy swapMaster [$db findMaster $copy_master]
        $clock_input disconnect
        [$delay findITerm A] disconnect
        if { $delay_master eq "none" } {
          $clock_input connect $tap
        } else {
          $delay swapMaster [$db findMaster $delay_master]
          [$delay findITerm A] connect $tap
          $clock_input connect $delay_net
        }
        lassign [tree_cost] cost worst
        if { $cost < $best_cost } {
          set best_cost $cost
          set best_worst $worst
          set best [list $tap $delay_master $copy_master]
        }
      }
    }
  }
  lassign $best tap delay_master copy_master
  $copy swapMaster [$db findMaster $copy_master]
  $clock_input disconnect
  [$delay findITerm A] disconnect
  if { $delay_master eq "none" } {
    $clock_input connect $tap
  } else {
    $delay swapMaster [$db findMaster $delay_master]
    [$delay findITerm A] connect $tap
    $clock_input connect $delay_net
  }
  utl::report [format "branch clocks: %s (%s) on %s through %s, cost %.0f ps2, spread %.1f ps" \
    [$copy getName] $copy_master [$tap getName] $delay_master $best_cost $best_worst]
}

# unused delay buffers
foreach copy $copies {
  set delay [$block findInst "[$copy getName]_delay"]
  if { $delay ne "NULL" && [[$delay findITerm A] getNet] eq "NULL" } {
    set delay_net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
}
