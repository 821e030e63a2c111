# The tree builder puts its root buffer, a BUFx16f, on every clock port, where it drives
# only the clock multiplexer's input beside the port, and a BUFx12f behind each ADC clock's
# multiplexer, where it drives only the lane's adc_clk pin beside it. The functional clocks
# run while the design is idle, and most of such a buffer's power is its own internal power:
# a BUFx4f drives the one pin. Every sink of a clock lies behind its port buffer, so that
# buffer moves the whole clock alike, and scan_clk enters behind it. The buffer behind an
# ADC clock's multiplexer carries scan_clk to the lane's adc_clk pin in shift, and the
# shift window at each lane is measured after the tree.
proc single_load { inst } {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return [expr { [llength $loads] == 1 ? [lindex $loads 0] : "" }]
}

set block [ord::get_db_block]
set small [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers 0
foreach port [get_ports {core_clk mem_clk adc_clk*}] {
  foreach iterm [[$block findNet [get_full_name $port]] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [single_load $inst] ne "" } {
      $inst swapMaster $small
      incr port_buffers
    }
  }
}
set lane_master [[ord::get_db] findMaster tie_lane]
set lane_buffers 0
foreach lane [$block getInsts] {
  if { [$lane getMaster] ne $lane_master } {
    continue
  }
  set driver [net_driver [[$lane findITerm adc_clk] getNet]]
  if { $driver ne "" } {
    set inst [$driver getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [single_load $inst] ne "" } {
      $inst swapMaster $small
      incr lane_buffers
    }
  }
}
utl::report "clock ports: $port_buffers port buffers and $lane_buffers buffers on a lane's adc_clk pin set to BUFx4f"
