source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}
set rerouted {}

# An instance by the name that synthesis gave its register, without the escapes of its
# brackets, which must match exactly one.
set plain_names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && ![string match FILLER_* [$inst getName]] && ![string match TAP_* [$inst getName]]} {
    lappend plain_names [string map {\\ ""} [$inst getName]] $inst
  }
}

proc find_inst {pattern} {
  global plain_names
  set found {}
  foreach {name inst} $plain_names {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc register_output {pattern} {
  return [pin_net [find_inst $pattern] QN]
}

# A new cell, named eco_NAME, driving a new net eco_NAME_net.
proc add_cell {name master inputs} {
  global eco_cells eco_nets
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell eco_$name]
  set net [odb::dbNet_create $block eco_${name}_net]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lappend eco_cells $inst
  lappend eco_nets $net
  return $net
}

# The register's D input moves to a new cell that takes its old net as one input.
proc patch_data_input {register name master inputs old_pin} {
  global rerouted
  set d_pin [[find_inst $register] findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  set net [add_cell $name $master [concat $inputs [list $old_pin $old_net]]]
  $d_pin connect $net
  lappend rerouted $old_net
  return $net
}

# A term taken from a net of the start goes through a buffer beside the net's driver, so that
# the paths that the net already serves see one more pin and no long wire.
proc tap {name net} {
  global rerouted
  lappend rerouted $net
  return [add_cell ${name}_tap BUFx2_ASAP7_75t_R [list A $net]]
}

# terms of the branch enable other than the register port's own
set lane_enables {}
foreach lane {0 1 2 3 4 5 6 7} {
  set inst [find_inst u_lane$lane]
  lappend lane_enables [tap lane${lane}_pt [pin_net $inst pt_clk_en]] [tap lane${lane}_ring [pin_net $inst ring_clk_en]]
}
set merger_enable [tap merger [pin_net [find_inst u_merger_clock_gate.u_icg] ENA]]
set seen0_n [tap seen0 [register_output {u_mark_merger.return_seen\[0\]*}]]
set seen1_n [tap seen1 [register_output {u_mark_merger.return_seen\[1\]*}]]
set gray0_n [tap gray0 [register_output {u_mark_merger.u_return_sync.stage2_q\[0\]*}]]
set gray1_n [tap gray1 [register_output {u_mark_merger.u_return_sync.stage2_q\[1\]*}]]
set beat_n [tap beat [register_output {u_mark_merger.beat_valid*}]]
set west_n [tap west [register_output {u_timebase.west_start*}]]
set centre_n [tap centre [register_output {u_timebase.lane_start*}]]

# timebase_start after its input buffer
set start_port [[$block findBTerm timebase_start] getNet]
set start_buffer {}
foreach iterm [$start_port getITerms] {
  lappend start_buffer [$iterm getInst]
}
if {[llength $start_buffer] != 1} {
  error "eco: timebase_start has [llength $start_buffer] loads, expected its input buffer"
}
set timebase_start [tap start [pin_net [lindex $start_buffer 0] Y]]

# standby: no wake term but the port's
set clk_en0 [add_cell clk_en0 OR4x1_ASAP7_75t_R [list A [lindex $lane_enables 0] B [lindex $lane_enables 1] \
  C [lindex $lane_enables 2] D [lindex $lane_enables 3]]]
set clk_en1 [add_cell clk_en1 OR4x1_ASAP7_75t_R [list A [lindex $lane_enables 4] B [lindex $lane_enables 5] \
  C [lindex $lane_enables 6] D [lindex $lane_enables 7]]]
set clk_en2 [add_cell clk_en2 OR4x1_ASAP7_75t_R [list A [lindex $lane_enables 8] B [lindex $lane_enables 9] \
  C [lindex $lane_enables 10] D [lindex $lane_enables 11]]]
set clk_en3 [add_cell clk_en3 OR4x1_ASAP7_75t_R [list A [lindex $lane_enables 12] B [lindex $lane_enables 13] \
  C [lindex $lane_enables 14] D [lindex $lane_enables 15]]]

# a returned list not yet taken: r, Gray coded, against the return count
set seen0_gray1 [add_cell return0 XOR2x1_ASAP7_75t_R [list A $seen0_n B $gray1_n]]
set pending0 [add_cell return1 XNOR2x1_ASAP7_75t_R [list A $seen0_gray1 B $gray0_n]]
set pending1 [add_cell return2 XOR2x1_ASAP7_75t_R [list A $seen1_n B $gray1_n]]

set starts [add_cell starts NAND3x1_ASAP7_75t_R [list A $beat_n B $west_n C $centre_n]]
set others [add_cell others OR4x1_ASAP7_75t_R [list A $pending0 B $pending1 C $starts D $timebase_start]]
set clk_en [add_cell clk_en OR4x1_ASAP7_75t_R [list A $clk_en0 B $clk_en1 C $clk_en2 D $clk_en3]]
set rest [add_cell rest OR2x2_ASAP7_75t_R [list A $clk_en B $others]]

# The merger's gate enable comes last: it carries the lanes' mark terms, which arrive late.
set standby [add_cell standby NOR2x1_ASAP7_75t_R [list A $merger_enable B $rest]]

# read of a global register at offset 0x000 or 0x008 in the port's GLOBAL state (2)
set address_n {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address_n $bit [register_output "u_register_port.cfg_addr\\\[$bit\\\]*"]
}
set write_n [register_output {u_register_port.cfg_write*}]
set state0_n [register_output {u_register_port.state\[0\]*}]
set state1_n [register_output {u_register_port.state\[1\]*}]
set state2_n [register_output {u_register_port.state\[2\]*}]
lappend rerouted {*}[dict values $address_n] $write_n $state0_n $state1_n $state2_n

set low0 [add_cell address0 AND5x1_ASAP7_75t_R [list A [dict get $address_n 2] B [dict get $address_n 4] \
  C [dict get $address_n 5] D [dict get $address_n 6] E [dict get $address_n 7]]]
set low1 [add_cell address1 AND5x1_ASAP7_75t_R [list A [dict get $address_n 8] B [dict get $address_n 9] \
  C [dict get $address_n 10] D [dict get $address_n 11] E $write_n]]
set state1 [add_cell state1 INVx1_ASAP7_75t_R [list A $state1_n]]
set global_read [add_cell global_read AND5x1_ASAP7_75t_R [list A $low0 B $low1 C $state0_n D $state2_n E $state1]]
set address3 [add_cell address3 INVx1_ASAP7_75t_R [list A [dict get $address_n 3]]]
set status_read [add_cell status_read AND2x2_ASAP7_75t_R [list A $global_read B $address3]]
set id_read [add_cell id_read AND2x2_ASAP7_75t_R [list A $global_read B [dict get $address_n 3]]]
set id_read_n [add_cell id_read_n NAND2x1_ASAP7_75t_R [list A $global_read B [dict get $address_n 3]]]

# MARK_STATUS bit 3, and the ID's version 0x0002
patch_data_input {u_register_port.reg_rdata\[3\]*} rdata3 AO21x1_ASAP7_75t_R [list A1 $status_read A2 $standby] B
patch_data_input {u_register_port.reg_rdata\[16\]*} rdata16 AND2x2_ASAP7_75t_R [list A $id_read_n] B
patch_data_input {u_register_port.reg_rdata\[17\]*} rdata17 OR2x2_ASAP7_75t_R [list A $id_read] B
lappend rerouted {*}$eco_nets
puts "eco: [llength $eco_cells] cells added, [llength [lsort -unique $rerouted]] nets to route"

# Places: each new cell goes to the mean of the cells that it connects with, the drivers of its
# inputs and the loads of its output, found a few times over since new cells pull on each other.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend found [$other getInst]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend found [$other getInst]
        }
      }
    }
  }
  return $found
}

set target [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_cells {
    set x 0
    set y 0
    set count 0
    # a tap stays at its source's pin
    if {[string match *_tap [$inst getName]]} {
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [$iterm getBBox]
          dict set target [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      continue
    }
    foreach other [neighbours $inst] {
      if {[dict exists $target [$other getName]]} {
        lassign [dict get $target [$other getName]] other_x other_y
      } elseif {[lsearch -exact $eco_cells $other] < 0} {
        lassign [centre $other] other_x other_y
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $eco_cells {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Repair of the new nets alone: every cell and net of the start is held, so that buffers and
# sizes go only to the changed paths.
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [$inst getName]
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_*]
unset_dont_touch [get_nets eco_*]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -skip_pin_swap -skip_gate_cloning
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set start_names [dict create]
foreach name $start_cells {
  dict set start_names $name 1
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  if {[lsearch -exact $eco_cells $inst] < 0} {
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend rerouted [$iterm getNet]
      }
    }
  }
}
puts "eco: [llength $eco_cells] cells after repair"

# Each new cell takes the place of the nearest fill or decap cell at least as wide, so that no
# start cell moves. The rest of the removed cell's width is filled again below.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    lappend fillers $inst
  }
}
set removed {}
foreach inst $eco_cells {
  lassign [centre $inst] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach filler $fillers {
    if {[[$filler getMaster] getWidth] < $width} continue
    lassign [$filler getLocation] filler_x filler_y
    set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $filler
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no room for [$inst getName]"
  }
  set fillers [lsearch -all -inline -not -exact $fillers $best]
  lassign [$best getLocation] place_x place_y
  set orient [$best getOrient]
  lappend removed [$best getName]
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]\
    in place of [$best getName] [[$best getMaster] getName], [expr {$best_distance / 1000.0}] um away"
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
}
puts "eco: fill cells removed: [lsort $removed]"
check_placement -verbose

# the changed paths at the slow corner, before routing
estimate_parasitics -placement
report_checks -corner slow -path_delay max -through [get_pins eco_rdata*/Y] -group_path_count 3 -format full_clock_expanded
report_checks -corner fast -path_delay min -through [get_pins eco_rdata*/Y] -group_path_count 3

# Routing of the touched nets alone: their old wires go, and the router connects the new pins.
foreach net [lsort -unique $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

# fill where the new cells left room
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
