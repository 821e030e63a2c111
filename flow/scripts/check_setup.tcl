foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set findings 0

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [regexp {not found|left out} $line] } {
    puts "constraint: $line"
    incr findings
  }
}

# unconstrained and unclocked endpoints, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if { [string trim $messages] ne "" } {
  puts "timing setup:\n$messages"
  incr findings
}

# Spare flip-flops have their clock pins tied low until a change uses them, so they are
# the only unclocked registers allowed.
sta::redirect_string_begin
check_setup -verbose -no_clock
set messages [sta::redirect_string_end]
set spare_clocks 0
foreach line [split $messages "\n"] {
  if { [regexp {^\s+SPARE_C\d+_FF_\d+/CLK$} $line] } {
    incr spare_clocks
  } elseif { [regexp {unclocked register/latch pins} $line] || [string trim $line] eq "" } {
    continue
  } else {
    puts "timing setup: $line"
    incr findings
  }
}
puts "timing setup: $spare_clocks spare flip-flops unclocked"

# legal placement, macros inside the die, on the grid and apart
set placement [check_placement -verbose]
if { $placement > 0 } {
  puts "placement: $placement violations"
  incr findings
}
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    puts "macro: [$inst getName] is not placed"
    incr findings
  } elseif { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    puts "macro: [$inst getName] lies outside the die"
    incr findings
  } elseif { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "macro: [$inst getName] is off the manufacturing grid"
    incr findings
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "macro: [$inst getName] overlaps [$other getName]"
      incr findings
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net, and each supply net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr findings
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      puts "supply: [$net getName]: $message"
      incr findings
    }
  }
}

puts "findings: $findings"
if { $findings > 0 } {
  exit 1
}
