source $::env(PROJECT_FLOW_DIR)/scripts/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the flow sources this file inside a procedure, so what the procedures share is global
set ::scan_band_height [expr { 5 * $dbu }]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# serpentine order over bands of the die, so that neighbours in a chain stand close
proc serpentine { flops } {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr { $y / $::scan_band_height }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Chains start at the scan_in port, or at the top at the last lane's scan_out pin, and
# take the falling-edge flip-flops first, then the rising-edge ones. Groups of flip-flops
# by edge and clock tree, falling edges first, each edge's trees
# from the smallest to the largest
set trees [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF([HL])} $master -> edge] } {
    set edge [expr { $edge eq "L" ? "falling" : "rising" }]
    dict lappend trees [list $edge [clock_source [[$inst findITerm CLK] getNet]]] $inst
  }
}
set groups {}
foreach edge {falling rising} {
  set sized {}
  dict for {tree flops} $trees {
    if { [lindex $tree 0] eq $edge } {
      lappend sized [list [llength $flops] $tree]
    }
  }
  foreach entry [lsort -integer -index 0 $sized] {
    set tree [lindex $entry 1]
    lappend groups [list $tree [dict get $trees $tree]]
  }
}

set chain_count [llength [get_ports scan_out*]]

# the last lane's chain outputs feed the top's segments
set last_lane ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tie_lane" && [regexp {(\d+)$} [$inst getName] -> channel] } {
    if { $last_lane eq "" || $channel > $last_channel } {
      set last_lane $inst
      set last_channel $channel
    }
  }
}

# each group shared out in equal runs of its serpentine
set chains [dict create]
foreach group $groups {
  lassign $group tree flops
  set ordered [serpentine $flops]
  set size [expr { int(ceil(double([llength $ordered]) / $chain_count)) }]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set run [lrange $ordered [expr { $chain * $size }] [expr { ($chain + 1) * $size - 1 }]]
    if { [llength $run] > 0 } {
      dict lappend chains $chain [list $tree $run]
    }
  }
}

set lockups 0
set stitched 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  # the net that carries the chain in, and the tree that sends it
  if { $last_lane ne "" } {
    set input_net [[$last_lane findITerm "scan_out\[$chain\]"] getNet]
    set sending_tree [list rising "[$last_lane getName]/core_clk"]
    set sending_clock [[$last_lane findITerm core_clk] getNet]
  } else {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $input_net eq "NULL" } {
      set input_net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    foreach iterm [$input_net getITerms] {
      if { [is_buffer [$iterm getInst]] } {
        set input_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set sending_tree [list port ""]
    set sending_clock ""
  }

  # The scan_out port hangs, maybe behind buffers, on a net that a tie cell or the last
  # lane drives; the load that leads to the port moves to the chain's last flip-flop.
  set output_load [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_load getNet]
  while { [set driver [driver_of $output_net]] ne "" && [is_buffer [$driver getInst]] } {
    set output_load [[$driver getInst] findITerm A]
    set output_net [$output_load getNet]
  }

  set previous_net $input_net
  if { ![dict exists $chains $chain] } {
    continue
  }
  foreach run [dict get $chains $chain] {
    lassign $run tree flops
    # No run ends on a synchronizer's first stage: the end of a run feeds a lockup latch or
    # the scan_out port, which no scan enable holds off, so the first stage would drive a
    # second load. The run's last flip-flop that is no first stage moves to its end.
    if { [string match *stage1_q* [[lindex $flops end] getName]] } {
      set last_other -1
      for { set i 0 } { $i < [llength $flops] } { incr i } {
        if { ![string match *stage1_q* [[lindex $flops $i] getName]] } {
          set last_other $i
        }
      }
      if { $last_other < 0 } {
        utl::error FLW 911 "scan: a run of [llength $flops] flip-flops holds only synchronizer first stages"
      }
      set moved [lindex $flops $last_other]
      set flops [linsert [lreplace $flops $last_other $last_other] end $moved]
    }
    foreach flop $flops {
      # A link between opposite edges is a half-period path. Between flip-flops of one edge
      # on two trees a latch clocked by the sending tree holds the data for half a period:
      # DLLx1 after a rising edge, DHLx1 after a falling one.
      set si_net $previous_net
      set sending_edge [lindex $sending_tree 0]
      if { $sending_edge eq [lindex $tree 0] && $tree ne $sending_tree } {
        set latch [expr { $sending_edge eq "rising" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R" }]
        set lockup [odb::dbInst_create $block [$db findMaster $latch] "scan_lockup_${chain}_$lockups"]
        set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm CLK] connect $sending_clock
        [$lockup findITerm Q] connect $lockup_net
        $lockup setLocation {*}[$flop getLocation]
        $lockup setPlacementStatus PLACED
        set si_net $lockup_net
        incr lockups
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $si_net
      set previous_net [[$flop findITerm QN] getNet]
      set sending_tree $tree
      set sending_clock [[$flop findITerm CLK] getNet]
      incr stitched
    }
  }

  $output_load disconnect
  $output_load connect $previous_net
  set tie [driver_of $output_net]
  if { $tie ne "" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]] && [llength [$output_net getITerms]] == 1 } {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $output_net
  }
}

global_connect
utl::report "scan: $stitched flip-flops stitched into $chain_count chains with $lockups lockup latches"
