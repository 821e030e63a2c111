# Clock latency at every sink of the whole design in one corner and mode: each edge-triggered
# register's clock pin and each macro's clock pins in func, each lane's clock pins in shift.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tie_top

set lanes [get_cells -filter "ref_name == tie_lane" *]
if { [llength $lanes] != 8 } {
  puts "skew: found [llength $lanes] lane instances, not 8"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# In shift the scan clock reaches each lane's two clock pins, and the lane keeps hold
# between its trees only while their arrivals stay within its window. Each line reads
# "(clock edge) r early:late f early:late".
if { $::env(MODE) eq "shift" } {
  set waveform [[lindex [get_clocks scan_clk] 0] waveform]
  set fall_time [sta::time_sta_ui [lindex $waveform 1]]
  foreach lane $lanes {
    foreach port {core_clk adc_clk} {
      with_output_to_variable text { report_arrival -digits 3 [get_pins [get_full_name $lane]/$port] }
      foreach line [split $text "\n"] {
        if { [regexp {^\(scan_clk \^\) r (\S+):(\S+) f} $line -> early late] } {
          puts "pin [get_full_name $lane] $port rise $early $late"
        }
        if { [regexp {^\(scan_clk v\) r \S+ f (\S+):(\S+)} $line -> early late] } {
          puts "pin [get_full_name $lane] $port fall $early $late"
        }
      }
    }
  }
  puts [format "skew: %d lanes, falling edge at %.3f" [llength $lanes] $fall_time]
  exit
}

# sinks and the edge that each one takes
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  lappend sinks $pin [expr { [regexp {^(SDFL|DFFL)} $master] ? "f" : "r" }]
}
foreach cell [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [string match *clk [get_property $pin name]] } {
      lappend sinks $pin r
    }
  }
}

# Latency is the late arrival of the active edge less that edge's time in the waveform.
# Each line of report_arrival reads "(clock edge) r early:late f early:late".
foreach {pin edge} $sinks {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_early rise_late fall_early fall_late] } {
      continue
    }
    set late [expr { $edge eq "r" ? $rise_late : $fall_late }]
    if { $late eq "---" } {
      continue
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr { $source eq "^" ? 0 : 1 }]]]
    puts [format "sink %s %s %.2f" $clock [get_full_name $pin] [expr { $late - $edge_time }]]
  }
}
puts "skew: [expr { [llength $sinks] / 2 }] sinks"
