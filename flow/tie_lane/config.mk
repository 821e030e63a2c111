export PLATFORM = asap7
export DESIGN_NAME = tie_lane
export DESIGN_NICKNAME = tie_lane

export SDC_FILE = $(PROJECT_SDC)
export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/synth/tie_lane/tie_lane.v

# corners and threshold voltages
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: the 1:2 outline frozen with the RTL, sized then at 58% of the scan netlist's
# cell area. It stays fixed, so that a later RTL change cannot move it, and the outline
# script only reports the starting utilization in it.
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scripts/pre_floorplan.tcl
export OUTLINE_TCL = $(PROJECT_FLOW_DIR)/scripts/outline.tcl
export DIE_AREA = 0 0 67.5 135.0
export CORE_AREA = 1.08 1.08 66.42 133.92
export FOOTPRINT_TCL = $(PROJECT_FLOW_DIR)/tie_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/tie_lane/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/tie_lane/post_global_place.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_FLOW_DIR)/scripts/pre_repair_timing.tcl

# Clock tree: LVT buffers, skew bounded below the specification's 50 ps for the core tree
# and 60 ps for the ADC tree, timing repaired once the constraints see the built tree.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_PORTS = core_clk adc_clk
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/scripts/post_cts.tcl

# Margins in ps. Hold inside a block reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
