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
read_sdc $::env(SDC)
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

# Paths between registers and macros, through both levels. Port paths count from the mean
# clock arrival of the session's registers, which here are those of both levels, while
# each level's sign-off counts its port budgets from its own: they are printed apart.
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]]
set macro_clocks [get_pins -quiet $macro_pins -filter "direction == input && name =~ *clk*"]
set macro_inputs [get_pins -quiet $macro_pins -filter "direction == input && name !~ *clk*"]
set starts [concat [all_registers -clock_pins] $macro_clocks]
set ends [concat [all_registers -data_pins] [all_registers -async_pins] $macro_inputs]

puts "flat: cells [llength [get_cells -hierarchical *]]"
foreach {kind limit} {setup max hold min} {
  set paths [find_timing_paths -path_delay $limit -from $starts -to $ends -group_path_count 1]
  set slack INF
  foreach path $paths {
    set value [get_property $path slack]
    if { $slack eq "INF" || $value < $slack } {
      set slack $value
    }
  }
  puts [format "flat: %s %s" $kind [expr { $slack eq "INF" ? "INF" : [format %.1f $slack] }]]
  report_checks -path_delay $limit -from $starts -to $ends -group_path_count 3 -format end -digits 1
  foreach {side points} [list from [all_inputs] to [all_outputs]] {
    set paths [find_timing_paths -path_delay $limit -$side $points -group_path_count 1]
    set slack INF
    foreach path $paths {
      set value [get_property $path slack]
      if { $slack eq "INF" || $value < $slack } {
        set slack $value
      }
    }
    puts [format "flat: port %s %s %s" $side $kind [expr { $slack eq "INF" ? "INF" : [format %.1f $slack] }]]
  }
}
report_checks -path_delay min -from $starts -to $ends -digits 1 -fields {slew cap}
