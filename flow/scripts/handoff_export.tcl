read_db $::env(DATABASE)

# fill, tap and decap masters: no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# netlists
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog $::env(PHYSICAL_NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
