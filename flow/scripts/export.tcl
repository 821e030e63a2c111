read_db $::env(DATABASE)
write_def $::env(DEF_OUTPUT)

# ports that the equivalence check leaves out
set block [ord::get_db_block]
foreach name $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $name [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
}
# taps carry no logic
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_OUTPUT)
