# A buffer at each signal port that meets logic directly. The flow's port buffering skips
# inputs under case analysis, such as the chain inputs, and the chain outputs are wired to
# their last flip-flops only after it. Clock ports get the tree's root buffer instead.
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_ports [lmap port [get_ports -quiet $::env(CLOCK_PORTS)] { get_name $port }]

proc is_port_buffer { iterm } {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    if { [llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]] } {
      continue
    }
  } elseif { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [is_port_buffer [lindex $iterms 0]] } {
    continue
  }

  # The port keeps its net, whose name the netlist gives the port; the logic moves to a
  # new net behind the buffer.
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set inner_net [odb::dbNet_create $block "port_net_$name"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  # repair takes out buffers that it did not add itself
  set_dont_touch [get_cells [$buffer getName]]
  set box [$bterm getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::report "ports: $added buffers added"
