source $::env(PROJECT_FLOW_DIR)/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set inset 0.5

# capture side: the sample bus, split by its clock and reset in the middle
set width [llength [get_ports adc_data*]]
set early_samples {}
for { set bit 0 } { $bit < $width / 2 } { incr bit } {
  lappend early_samples "adc_data\[$bit\]"
}
place_edge_pins bottom [list $inset [expr { $die_width - $inset }]] \
  [list $early_samples {adc_rst_n adc_clk} {adc_data*}] {M3 M5}

# The macro buses face the pattern table and the edge ring, which stand over the west and
# east halves of the lane's middle. Timebase and register bus come from the west, marks
# leave towards the mark lists in the middle of the top, scan runs east.
place_edge_pins top [list $inset [expr { $die_width - $inset }]] {
  {timebase_start timebase_epoch*}
  {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  {pt_ren pt_raddr* pt_rdata* pt_wen pt_waddr* pt_wdata*}
  {pt_clk_en core_clk core_rst_n ring_clk_en}
  {ring_wdata* ring_waddr* ring_wen ring_rdata* ring_raddr* ring_ren}
  {mark_valid mark_ready mark_active mark_data*}
  {scan_en test_mode scan_in* scan_out*}
} {M3 M5}
