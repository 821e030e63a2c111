# The scan clock reaches every root's multiplexer through a tree of its own. Repair had
# buffered it as data, and the far multiplexers took it 820 ps late in shift. The new tree
# runs from the north edge down the lane channel nearest the ADC multiplexers' middle, and
# splits twice along the strip. The core and memory multiplexers hang on the buffer at the
# head of the channel. In shift each lane's FIFO pointers and reset then cross between its
# core and ADC trees on one clock, and the lane's hold repair sees both clock pins at once.
# Timed through both levels at FF, those paths keep hold while the adc_clk pin comes from
# about 8 ps before to 34 ps after the core_clk pin. Hung on the root, the adc_clk pins came
# 24 to 41 ps after (one path 7 ps short); behind one more buffer, 18 to 38 ps before (30 ps
# short); on the channel's head, 15 to 26 ps after. Behind the top's branch gate the core
# tree reached two lanes' core_clk pins 65 ps before their adc_clk pins at SS, outside the
# lanes' window of 60 ps, so the core and memory multiplexers now hang one buffer below the
# channel's head.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster BUFx12f_ASAP7_75t_L]
set port [$block findBTerm scan_clk]
set port_net [$port getNet]

# loads behind the buffers that stand on the net now
set loads {}
set old_buffers {}
set nets [list $port_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0 } {
    odb::dbNet_destroy $out
  }
}

proc scan_clock_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "scan_clock_$name"]
  set net [odb::dbNet_create $block "scan_clock_${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

proc load_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}

proc centroid { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [load_x $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# north multiplexers and the strip's, in order west to east
set north {}
set strip {}
set die [$block getDieArea]
foreach iterm $loads {
  if { [lindex [[$iterm getInst] getLocation] 1] > ([$die yMax] / 2) } {
    lappend north $iterm
  } else {
    lappend strip [list [load_x $iterm] $iterm]
  }
}
set strip [lmap entry [lsort -real -index 0 $strip] { lindex $entry 1 }]

# the lane channel nearest the strip's middle
set middle [centroid $strip]
set best ""
foreach lane [lane_instances] {
  set x [expr { [[$lane getBBox] xMax] + $::env(LANE_CHANNEL) * $dbu / 2.0 }]
  if { $best eq "" || abs($x - $middle) < abs($best - $middle) } {
    set best $x
  }
}
set channel_x $best
set lane_top [[[lindex [lane_instances] 0] getBBox] yMax]
set strip_y [expr { [[$block getCoreArea] yMin] + 8 * round(0.27 * $dbu) }]
set port_box [$port getBBox]

set root [scan_clock_buffer root [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] [expr { [$die yMax] - 3 * $dbu }] $port_net]
set channel [scan_clock_buffer channel $channel_x [expr { $lane_top + 2 * $dbu }] $root]
set north_net [scan_clock_buffer north $channel_x [expr { $lane_top + 4 * $dbu }] $channel]
foreach iterm $north {
  $iterm connect $north_net
}
set trunk [scan_clock_buffer trunk $channel_x [expr { $lane_top / 2 }] $channel]
set stem [scan_clock_buffer stem $channel_x $strip_y $trunk]

# two halves of the strip, each split in two again
set half [expr { [llength $strip] / 2 }]
set index 0
foreach group [list [lrange $strip 0 [expr { $half - 1 }]] [lrange $strip $half end]] {
  set branch [scan_clock_buffer branch$index [centroid $group] $strip_y $stem]
  set quarter [expr { [llength $group] / 2 }]
  foreach pair [list [lrange $group 0 [expr { $quarter - 1 }]] [lrange $group $quarter end]] {
    if { [llength $pair] == 0 } {
      continue
    }
    set leaf [scan_clock_buffer leaf$index [centroid $pair] $strip_y $branch]
    foreach iterm $pair {
      $iterm connect $leaf
    }
    incr index
  }
}

# repair keeps the tree as it stands
foreach inst [$block getInsts] {
  if { [string match scan_clock_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
global_connect
utl::report "scan clock: [llength $old_buffers] buffers replaced, [llength $north] north and [llength $strip] strip multiplexers"
