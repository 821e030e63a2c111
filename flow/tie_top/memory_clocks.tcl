# Each memory hangs on a clock gate of its own. The gate's output, with the two clock pins
# of a memory on it, gets an LVT gate strong enough for them, and the gate's clock input
# moves up the tree to the level at which the memory's clock meets the mean arrival of the
# top's registers on the same clock at the slow corner.
proc slow_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if { [regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc arrival_clock { pin } {
  with_output_to_variable text { report_arrival -scene slow $pin }
  regexp {\((\w+) \^\) r [-0-9.]+:} $text -> clock
  return $clock
}

proc mean_register_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set arrival [slow_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set db [ord::get_db]
set targets [dict create]
set gates {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm net
  set driver [net_driver $net]
  if { $driver ne "" && [lsearch -exact $gates [$driver getInst]] < 0 } {
    lappend gates [$driver getInst]
  }
}

foreach gate $gates {
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  set memory_pin [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction == input"]
  set memory_pin [lindex $memory_pin 0]
  set clock_input [$gate findITerm CLK]
  set clock [arrival_clock [get_pins [$gate getName]/CLK]]
  if { ![dict exists $targets $clock] } {
    dict set targets $clock [mean_register_arrival $clock]
  }
  set target [dict get $targets $clock]

  # climb while the memory's clock stays later than the target, never onto the output of a
  # clock gate or multiplexer, whose delay the climb would add to every sink below it
  set best_net [$clock_input getNet]
  set best_gap [expr { abs([slow_arrival $memory_pin] - $target) }]
  while { 1 } {
    set buffer [net_driver [$clock_input getNet]]
    if { $buffer eq "" || ![string match clkbuf* [[$buffer getInst] getName]] } {
      break
    }
    set upper [[[$buffer getInst] findITerm A] getNet]
    set upper_driver [net_driver $upper]
    if { $upper_driver eq "" || ![string match clkbuf* [[$upper_driver getInst] getName]] } {
      break
    }
    set lower [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $upper
    set gap [expr { abs([slow_arrival $memory_pin] - $target) }]
    if { $gap >= $best_gap } {
      $clock_input disconnect
      $clock_input connect $lower
      break
    }
    set best_gap $gap
    set best_net $upper
  }
  utl::report [format "clock tree: %s on %s, %.1f ps from the registers' mean of %.1f ps" \
    [$gate getName] [$best_net getName] $best_gap $target]
}
