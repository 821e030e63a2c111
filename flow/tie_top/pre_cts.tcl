source $::env(PROJECT_FLOW_DIR)/scripts/pre_cts.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/places.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/scan_clock.tcl

# The tree builder would put the memories on a tree of their own, clocked well before the
# registers. Their clock pins leave the tree while it is built and return behind it.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend ::memory_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::report "clock tree: [llength $::memory_clock_pins] memory clock pins set aside"
