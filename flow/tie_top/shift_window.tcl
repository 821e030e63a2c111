# Arrival of scan_clk at each lane's adc_clk pin against its core_clk pin in shift, at one
# corner, early against early and late against late on both edges; the lanes' shift
# constraints hold only inside the window.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(PARASITICS)

# {rise_early rise_late fall_early fall_late} of the clock at a pin; report_arrival reads
# "(clock edge) r early:late f early:late", the rise from the rising edge of the source
proc arrivals { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {^\(scan_clk \^\) r (\S+):(\S+)} $line -> early late] } {
      dict set found rise [list $early $late]
    } elseif { [regexp {^\(scan_clk v\) r \S+ f (\S+):(\S+)} $line -> early late] } {
      dict set found fall [list [expr { $early - 5000.0 }] [expr { $late - 5000.0 }]]
    }
  }
  if { ![dict exists $found rise] || ![dict exists $found fall] } {
    error "no scan_clk arrival of both edges at [get_full_name $pin]"
  }
  return [concat [dict get $found rise] [dict get $found fall]]
}

set window $::env(SHIFT_WINDOW_PS)
set lanes [get_cells -filter "ref_name == tie_lane" *]
if { [llength $lanes] != 8 } {
  error "[llength $lanes] lanes, not 8"
}
set outside 0
foreach lane $lanes {
  set name [get_full_name $lane]
  set core [arrivals [get_pins $name/core_clk]]
  set adc [arrivals [get_pins $name/adc_clk]]
  set differences [lmap a $adc c $core { expr { $a - $c } }]
  set worst [tcl::mathfunc::max {*}[lmap d $differences { expr { abs($d) } }]]
  set verdict pass
  if { $worst > $window } {
    set verdict outside
    incr outside
  }
  puts [format "shift window %s %s: core_clk %.1f ps, adc_clk %.1f ps late rising, differences %s ps, %s" \
    $::env(CORNER_NAME) $name [lindex $core 1] [lindex $adc 1] \
    [join [lmap d $differences { format %+.1f $d }] " "] $verdict]
}
if { $outside > 0 } {
  error "$outside lanes outside the shift window of +-$window ps"
}
