# Setup and hold of the whole design in one mode and corner: the top's netlist with the
# lane's netlist linked under every lane instance, each level's parasitics, and the top's
# constraints of the mode.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tie_top

# parasitics, the lane's once for each instance
set lanes [get_cells -filter "ref_name == tie_lane" *]
if { [llength $lanes] != 8 } {
  puts "flat: found [llength $lanes] lane instances, not 8"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

if { $::env(CLOCK_TREE) } {
  set ::clock_tree_built 1
}

# port budgets against the top's own registers
# The top's sign-off sees each lane through its timing view, so its port budgets count from
# the top's register nearest the mean clock arrival of the top's own registers. The
# constraints' at_mean_arrival would count the lanes' registers here too, so it is replaced
# by that choice once the constraints have sourced it.
set lane_names [lmap lane $lanes { get_full_name $lane }]

proc own_register {pin} {
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  set slash [string first / $name]
  if { $slash > 0 && [string range $name 0 [expr { $slash - 1 }]] in $::lane_names } {
    return 0
  }
  expr { ![string match fakeregfile* [get_property $cell ref_name]] }
}

# launching edge, or none for a clock gate or divider
proc active_edge {pin} {
  set active ""
  foreach edge [get_timing_edges -from $pin] {
    if { [$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational} } {
      continue
    }
    if { [sta::is_clock [$edge to_pin]] } {
      return ""
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  return $active
}

# midway between earliest and latest arrival, less the source edge's time
proc clock_latency {pin clock edge upright} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set waveform [$clock waveform]
  set values {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_early rise_late fall_early fall_late] } {
      continue
    }
    if { $name ne [get_name $clock] || ($upright && $source ne "^") } {
      continue
    }
    set time [sta::time_sta_ui [lindex $waveform [expr { $source eq "^" ? 0 : 1 }]]]
    set pair [expr { $edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late] }]
    foreach value $pair {
      if { $value ne "---" } {
        lappend values [expr { $value - $time }]
      }
    }
  }
  if { ![llength $values] } {
    return ""
  }
  expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }
}

proc top_reference {clock_name} {
  foreach other [all_clocks] {
    if { ![$other is_virtual] && ![$other is_propagated] } {
      set_propagated_clock $other
    }
  }
  set clock [lindex [get_clocks $clock_name] 0]
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if { ![own_register $pin] } {
      continue
    }
    set edge [active_edge $pin]
    if { $edge eq "" } {
      continue
    }
    set latency [clock_latency $pin $clock $edge 0]
    if { $latency ne "" } {
      dict set latencies [get_full_name $pin] [list $pin $latency]
    }
  }
  if { ![dict size $latencies] } {
    error "no register of the top takes $clock_name"
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap {name entry} $latencies { lindex $entry 1 }]] / [dict size $latencies] }]

  # nearest the mean on the rising edge, ties to the first name
  set ranked {}
  dict for {name entry} $latencies {
    set rise [clock_latency [lindex $entry 0] $clock rise 1]
    if { $rise ne "" } {
      lappend ranked [list [expr { abs($rise - $mean) }] $name [lindex $entry 0] $rise]
    }
  }
  if { ![llength $ranked] } {
    error "every register of the top takes $clock_name inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin rise
  puts [format "flat: reference %s %s %.1f mean %.1f over %d" $clock_name $name $rise $mean [dict size $latencies]]
  return $pin
}

proc top_at_mean_arrival {clock} {
  set name [get_name [lindex [get_clocks $clock] 0]]
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
    return [list -clock $name]
  }
  list -clock $name -reference_pin [top_reference $name]
}

proc replace_reference {command code result operation} {
  if { [file tail [lindex $command end]] eq "sdc.tcl" } {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} top_at_mean_arrival
    puts "flat: port budgets against the top's own registers"
  }
}

# arrival at a reference pin, early and late
# The pin takes the clock edge's own transition, and each time is less the edge's time at
# the source.
proc reference_arrival {pin clock_name fall} {
  set clock [lindex [get_clocks $clock_name] 0]
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_early rise_late fall_early fall_late] } {
      continue
    }
    lassign [expr { $fall ? [list $fall_early $fall_late] : [list $rise_early $rise_late] }] early late
    if { $name ne $clock_name || $early eq "---" || $late eq "---" } {
      continue
    }
    set time [sta::time_sta_ui [lindex [$clock waveform] [expr { $source eq "^" ? 0 : 1 }]]]
    lappend found [list [expr { $early - $time }] [expr { $late - $time }]]
  }
  if { [llength $found] != 1 } {
    error "[get_full_name $pin] takes [llength $found] edges of $clock_name for its reference"
  }
  lindex $found 0
}

# Port delays against a reference pin are set as plain delays on their clock, with the
# pin's arrival taken into the value: its early arrival into -min and its late arrival
# into -max, at this corner. The top's sign-off counts a reference pin's arrival that way.
# This session's timer would instead take the capturing side's late arrival with common
# path credit for an output's hold, and its early arrival for an output's setup.
set references {}
set folded 0

proc fold_reference {real args} {
  set at [lsearch -exact $args -reference_pin]
  if { $at < 0 } {
    return [uplevel 1 [list $real {*}$args]]
  }
  set pin [lindex $args [expr { $at + 1 }]]
  set words [lreplace $args $at [expr { $at + 1 }]]
  set clock ""
  set fall 0
  set sides {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -exact -- $word {
      -clock {
        set clock [get_name [lindex [get_clocks [lindex $words [incr index]]] 0]]
      }
      -clock_fall {
        set fall 1
        lappend flags $word
      }
      -min - -max {
        lappend sides [string range $word 1 end]
      }
      -rise - -fall - -add_delay {
        lappend flags $word
      }
      -source_latency_included - -network_latency_included {
      }
      default {
        lappend values $word
      }
    }
  }
  if { $clock eq "" || [llength $values] != 2 || ![string is double -strict [lindex $values 0]] } {
    error "unparsed port delay: $real $args"
  }
  lassign $values delay ports
  if { ![llength $sides] } {
    set sides {min max}
  }
  set key [list [get_full_name $pin] $clock $fall]
  if { [dict exists $::references $key] } {
    lassign [lindex [dict get $::references $key] 1] early late
  } else {
    lassign [reference_arrival $pin $clock $fall] early late
    dict set ::references $key [list $pin [list $early $late]]
    puts [format "flat: arrival %s %s %s early %.3f late %.3f" $clock [get_full_name $pin] \
      [expr { $fall ? "fall" : "rise" }] $early $late]
  }
  set sign [expr { [string match *output* $real] ? -1 : 1 }]
  foreach side $sides {
    set arrival [expr { $side eq "min" ? $early : $late }]
    uplevel 1 [list $real -clock $clock {*}$flags -$side -source_latency_included -network_latency_included \
      [expr { $delay + $sign * $arrival }] $ports]
    incr ::folded
  }
}

foreach command {set_input_delay set_output_delay} {
  rename ::sta::$command ::sta::referenced_$command
  interp alias {} ::sta::$command {} fold_reference ::sta::referenced_$command
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}

trace add execution source leave replace_reference
read_sdc $::env(SDC)
trace remove execution source leave replace_reference
puts "flat: folded port delays $folded"
if { $::env(CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}

# Inside each lane the core and converter clocks meet at the input FIFO's Gray pointers and
# entries, at the reset and arming synchronizers and at the scan links between the lane's
# two trees. The lane's own functional constraints bound those paths to one core period,
# with hold left to the synchronizers; the top's constraints cannot name them, since the
# top sees each lane through its timing views. They hold here as in the lane.
if { $::env(MODE) eq "func" } {
  foreach clock [get_clocks adc_clk*] {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_max_delay 1111 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
  }
}

# In functional mode each lane's own constraints hold its scan inputs at 0, and the scan
# enable keeps every chain's first flip-flop on its D input (the sign-off's equivalence of
# each level with its RTL holds at scan_en = 0). The link from one lane's scan_out into the
# next lane's first flip-flop is held the same way here.
if { $::env(MODE) eq "func" } {
  foreach lane $lanes {
    foreach pin [get_pins [get_full_name $lane]/scan_in*] {
      set_case_analysis 0 $pin
    }
  }
}

# The arrivals were taken while the constraints were read, so they must not have moved since.
dict for {key entry} $references {
  lassign $entry pin arrival
  lassign $key name clock fall
  foreach before $arrival after [reference_arrival $pin $clock $fall] {
    if { abs($after - $before) > 0.001 } {
      puts "flat: the arrival at $name moved from $before to $after after the constraints"
      exit 1
    }
  }
}

# every path, with the share that starts or ends at a port
proc worst_slack {limit args} {
  set slack INF
  foreach path [find_timing_paths -path_delay $limit {*}$args -group_path_count 1] {
    set value [get_property $path slack]
    if { $slack eq "INF" || $value < $slack } {
      set slack $value
    }
  }
  expr { $slack eq "INF" ? "INF" : [format %.1f $slack] }
}

puts "flat: cells [llength [get_cells -hierarchical *]]"
foreach {kind limit} {setup max hold min} {
  puts "flat: $kind [worst_slack $limit]"
  set port [worst_slack $limit -from [all_inputs]]
  set outputs [worst_slack $limit -to [all_outputs]]
  if { $port eq "INF" || ($outputs ne "INF" && $outputs < $port) } {
    set port $outputs
  }
  puts "flat: port $kind $port"

  set misses 0
  foreach path [find_timing_paths -path_delay $limit -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      incr misses
      puts [format "flat: miss %s %.1f %s %s" $kind $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts "flat: misses $kind $misses"
  report_checks -path_delay $limit -group_path_count 3 -format end -digits 1
}

# endpoints that no constraint reaches
# The setup check lists an endpoint whose only limit is a delay limit from an unclocked
# input (the register port's request synchronizer) although that path is timed, so an
# endpoint counts only when no timed path ends there.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $text "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin ne "" && ([llength [find_timing_paths -path_delay max -to $pin]] || [llength [find_timing_paths -path_delay min -to $pin]]) } {
    continue
  }
  incr unconstrained
  puts "flat: unconstrained $name"
}
puts "flat: unconstrained endpoints $unconstrained"

report_checks -path_delay max -digits 1 -fields {slew cap}
report_checks -path_delay min -digits 1 -fields {slew cap}
