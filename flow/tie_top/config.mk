export PLATFORM = asap7
export DESIGN_NAME = tie_top
export DESIGN_NICKNAME = tie_top

export SDC_FILE = $(PROJECT_SDC)
export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/synth/tie_top/tie_top.v

# the lane as a hardened block, and the memories
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(PROJECT_BUILD)/tie_lane/tie_lane.lef
export ADDITIONAL_GDS = $(PROJECT_BUILD)/tie_lane/final.gds
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_BUILD)/tie_lane/tie_lane_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_BUILD)/tie_lane/tie_lane_typical.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_BUILD)/tie_lane/tie_lane_fast.lib

# floorplan: lanes on the south edge, the macro band over them
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scripts/pre_floorplan.tcl
export OUTLINE_TCL = $(PROJECT_FLOW_DIR)/tie_top/outline.tcl
export OUTLINE_MARGIN = 1.08
export DIE_SIDE_STRIP = 5.0
export DIE_SOUTH_STRIP = 6.0
export DIE_NORTH_STRIP = 14.0
export LANE_CHANNEL = 10.0
export BAND_GAP = 8.0
export MEMORY_CHANNEL = 14.0
export MARK_LIST_CHANNEL = 12.0
export NORTH_PIN_SPAN = 200.0
export FOOTPRINT_TCL = $(PROJECT_FLOW_DIR)/tie_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/tie_top/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_FLOW_DIR)/tie_top/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/tie_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/tie_top/post_global_place.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_FLOW_DIR)/scripts/pre_repair_timing.tcl

# Clock trees in LVT behind the scan multiplexers. The builder reads the lanes' internal
# latency from their timing views and balances their pins against the top's registers.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/tie_top/pre_cts.tcl
export CLOCK_PORTS = core_clk mem_clk adc_clk*
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/tie_top/post_cts.tcl

# margins in ps
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/tie_top/final_report.tcl
