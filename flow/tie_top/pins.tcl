source $::env(PROJECT_FLOW_DIR)/scripts/edge_pins.tcl
source $::env(PROJECT_FLOW_DIR)/tie_top/places.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
set lane_master [[ord::get_db] findMaster tie_lane]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]

# each ADC's bus straight under its lane, in the lane's own pin order
set channel 0
foreach lane [lane_instances] {
  set x [lindex [lane_origin $channel] 0]
  set width [llength [get_ports adc_data$channel*]]
  set early_samples {}
  for { set bit 0 } { $bit < $width / 2 } { incr bit } {
    lappend early_samples "adc_data$channel\[$bit\]"
  }
  place_edge_pins bottom [list $x [expr { $x + $lane_width }]] \
    [list $early_samples "adc_rst_n$channel adc_clk$channel" "adc_data$channel*"] {M5 M7}
  incr channel
}

# timebase at the west edge, level with the lanes' north pins
set band_y [band_bottom]
place_edge_pins left [list [expr { $band_y - $::env(BAND_GAP) }] [expr { $die_height - 1.0 }]] \
  {{timebase_start timebase_epoch*}} {M4 M6}

# The north edge's middle holds the mark stream over the mark lists, with the register
# port west of it and the test pins east; core_clk enters at the middle.
set die_middle [expr { $die_width / 2.0 }]
place_edge_pins top [list [expr { $die_middle - $::env(NORTH_PIN_SPAN) / 2.0 }] [expr { $die_middle + $::env(NORTH_PIN_SPAN) / 2.0 }]] {
  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  {core_rst_n core_clk}
  {mark_tvalid mark_tready mark_tlast mark_tdata*}
  {mem_clk mem_rst_n}
  {scan_clk scan_en test_mode scan_in* scan_out*}
} {M5 M7}
