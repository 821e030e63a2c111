# The ADC buses, left unbuffered through placement, take their port buffers here. Each buffer
# stands under its lane's pin, so that the wire up from the die edge is the ADC's load and a
# live bus in front of a disarmed lane draws little from the top's cells.
unset_dont_touch [get_nets adc_data*]
source $::env(PROJECT_FLOW_DIR)/scripts/pre_cts.tcl
set block [ord::get_db_block]
set row_height [expr { round(0.27 * [$block getDbUnitsPerMicron]) }]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match adc_data* $name] } {
    continue
  }
  set buffer [$block findInst "port_buffer_[string map {[ _ ] _} $name]"]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster tie_lane] } {
      set pin [$iterm getBBox]
      set lane_box [[$iterm getInst] getBBox]
      $buffer setLocation [$pin xMin] [expr { [$lane_box yMin] - 2 * $row_height }]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::report "adc buses: $moved port buffers under their lanes' pins"
source $::env(PROJECT_FLOW_DIR)/tie_top/places.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/scan_clock.tcl

# The tree builder would put the memories on a tree of their own, clocked well before the
# registers. Their clock pins leave the tree while it is built and return behind it.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend ::memory_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::report "clock tree: [llength $::memory_clock_pins] memory clock pins set aside"

# Each lane's memory gates stand at their memories' clock pins, in the channel between the
# two macros, and the lane's copy of the branch gate between them.
set block [ord::get_db_block]
foreach copy [$block getInsts] {
  if { ![regexp {^u_branch_gate_lane(\d+)\.u_icg$} [$copy getName] -> lane] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach memory [list u_pattern_table$lane.u_macro u_edge_ring$lane.u_macro] gate [list u_pattern_table_gate$lane.u_icg u_edge_ring_gate$lane.u_icg] {
    set pin [[[$block findInst $memory] findITerm wclk] getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    [$block findInst $gate] setLocation $x $y
    [$block findInst $gate] setPlacementStatus PLACED
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr { $sum_x / 2 }] [expr { $sum_y / 2 }]
  $copy setPlacementStatus PLACED
}

# The two memory gates on a lane's copy need no tree: they leave the copy's output while the
# tree is built and return straight onto it.
set ::branch_gate_pins {}
foreach copy [$block getInsts] {
  if { ![string match u_branch_gate_lane*.u_icg [$copy getName]] } {
    continue
  }
  set net [[$copy findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend ::branch_gate_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::report "clock tree: [llength $::branch_gate_pins] memory gates set aside from the branch's copies"
