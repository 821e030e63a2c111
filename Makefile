BUILD := build
THREADS := 8
SYNTH_EFFORT := medium
SIGNOFF_HELPERS := /opt/signoff

include tools/flow.mk
include tools/four_state.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
BLOCK_LEF = $(wildcard $(BUILD)/tie_lane/tie_lane.lef)
SLOW_LIBERTY := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
FAST_LIBERTY := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
TYPICAL_LIBERTY := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIBERTY := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Cells set aside: the narrow ones, which crowd routing, the clock gates, which stand
# where the RTL puts them, and DFFHQx4 and DFFLQx4, which have no scan twin. Synthesis
# also leaves out the scan flip-flops, which replace the others after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF*

PACKAGE := rtl/common/tie_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
LANE_SDC := constraints/tie_lane_func.sdc
TOP_SDC := constraints/tie_top_func.sdc

LANE := $(BUILD)/tie_lane
TOP := $(BUILD)/tie_top
STAMP := python3 flow/scripts/stamp.py

.PHONY: all synth place views reports images reset-x ci ci-model ci-bench ci-mutants ci-lane-place ci-equivalence ci-early check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place views reports images

synth: $(BUILD)/synth/tie_lane/done $(BUILD)/synth/tie_top/done
place: $(LANE)/place.done $(TOP)/place.done
views: $(LANE)/views.done
images: runs/tie_lane_place.png runs/tie_top_place.png

# synthesis
$(BUILD)/synth/tie_lane/inputs: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDC) tools/synth.tcl -- $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBERTY)

$(BUILD)/synth/tie_lane/done: $(BUILD)/synth/tie_lane/inputs
	$(call synthesize,tie_lane,$(LANE_SDC),$(LANE_RTL),)
	mkdir -p $(LANE)
	cp $(BUILD)/synth/tie_lane/tie_lane.v $(LANE)/synth.v
	@grep -h "^cells\|^area" $(BUILD)/synth/tie_lane/results.txt
	@touch $@

$(BUILD)/synth/tie_top/inputs: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl -- $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBERTY)

$(BUILD)/synth/tie_top/done: $(BUILD)/synth/tie_top/inputs
	$(call synthesize,tie_top,$(TOP_SDC),$(TOP_RTL),tie_lane)
	mkdir -p $(TOP)
	cp $(BUILD)/synth/tie_top/tie_top.v $(TOP)/synth.v
	@grep -h "^cells\|^area" $(BUILD)/synth/tie_top/results.txt
	@touch $@

# Each layout stage reruns when the digest of its inputs changes: the netlist or the
# stage before it, the level's configuration, the layout scripts and the constraints.
# Placement ends with a round of timing repair, so that the views and the next stage
# start from met paths.
PLACE_STEPS := do-place do-3_6_place_repair_timing
FLOORPLAN_SCRIPTS = flow/scripts/outline.tcl flow/scripts/edge_pins.tcl flow/scripts/scan_cells.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/dont_use.tcl flow/scripts/pre_floorplan.tcl \
  $(wildcard flow/$(1)/*.tcl) flow/$(1)/config.mk

$(LANE)/floorplan.inputs: $(BUILD)/synth/tie_lane/done FORCE
	@$(STAMP) $@ $(BUILD)/synth/tie_lane/tie_lane.v $(call FLOORPLAN_SCRIPTS,tie_lane) $(LANE_SDC) -- $(DONT_USE)

$(LANE)/floorplan.done: $(LANE)/floorplan.inputs
	$(call import_netlist,tie_lane,$(LANE_SDC))
	$(call layout_flow,tie_lane,$(LANE_SDC)) do-1_synth do-floorplan
	@touch $@

$(LANE)/place.inputs: $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LANE)/floorplan.inputs flow/scripts/export.tcl -- $(PLACE_STEPS)

$(LANE)/place.done: $(LANE)/place.inputs
	$(call layout_flow,tie_lane,$(LANE_SDC)) $(PLACE_STEPS)
	cp $(LANE)/results/3_6_place_repair_timing.odb $(LANE)/results/3_place.odb
	$(call export_stage,tie_lane,3_place,scan_out*)
	@touch $@

$(TOP)/floorplan.inputs: $(BUILD)/synth/tie_top/done $(LANE)/views.done FORCE
	@$(STAMP) $@ $(BUILD)/synth/tie_top/tie_top.v $(LANE)/views.inputs $(call FLOORPLAN_SCRIPTS,tie_top) $(TOP_SDC) -- $(DONT_USE)

$(TOP)/floorplan.done: $(TOP)/floorplan.inputs
	$(call import_netlist,tie_top,$(TOP_SDC))
	$(call layout_flow,tie_top,$(TOP_SDC)) do-1_synth do-floorplan
	@touch $@

$(TOP)/place.inputs: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP)/floorplan.inputs flow/scripts/export.tcl -- $(PLACE_STEPS)

$(TOP)/place.done: $(TOP)/place.inputs
	$(call layout_flow,tie_top,$(TOP_SDC)) $(PLACE_STEPS)
	cp $(TOP)/results/3_6_place_repair_timing.odb $(TOP)/results/3_place.odb
	$(call export_stage,tie_top,3_place,scan_out*)
	@touch $@

# The lane's abstract and timing views at the slow, fast and typical corners, one corner a
# session, from constraints without the driving cell, which the views would otherwise
# count into every arc.
$(LANE)/views.inputs: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(LANE)/place.inputs flow/scripts/views.tcl $(LANE_SDC)

$(LANE)/views.done: $(LANE)/views.inputs
	grep -v "set_driving_cell" $(LANE_SDC) > $(LANE)/views.sdc
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_slow.log,\
	  DATABASE=$(LANE)/results/3_place.odb SDC=$(LANE)/views.sdc CORNER_NAME=slow \
	  LIBERTY_FILES="$(SLOW_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_slow.lib ABSTRACT=$(LANE)/tie_lane.lef)
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_fast.log,\
	  DATABASE=$(LANE)/results/3_place.odb SDC=$(LANE)/views.sdc CORNER_NAME=fast \
	  LIBERTY_FILES="$(FAST_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_fast.lib ABSTRACT=)
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_typical.log,\
	  DATABASE=$(LANE)/results/3_place.odb SDC=$(LANE)/views.sdc CORNER_NAME=typical \
	  LIBERTY_FILES="$(TYPICAL_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_typical.lib ABSTRACT=)
	@touch $@


define import_netlist
mkdir -p $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
cp $(BUILD)/synth/$(1)/$(1).v $(BUILD)/$(1)/results/1_2_yosys.v
cp $(2) $(BUILD)/$(1)/results/1_2_yosys.sdc
endef

define export_stage
$(call layout_script,flow/scripts/export.tcl,$(BUILD)/$(1)/logs/export_$(2).log,\
  DATABASE=$(BUILD)/$(1)/results/$(2).odb DEF_OUTPUT=$(BUILD)/$(1)/$(2).def \
  VERILOG_OUTPUT=$(BUILD)/$(1)/$(2).v REMOVED_PORTS="$(3)")
endef

# setup slack of the placed levels at the slow corner
reports: $(LANE)/place_slack.rpt $(TOP)/place_slack.rpt

$(LANE)/place_slack.rpt: $(LANE)/place.done flow/scripts/slack.tcl
	$(call layout_script,flow/scripts/slack.tcl,$@,DATABASE=$(LANE)/results/3_place.odb \
	  SDC=$(LANE)/results/3_place.sdc LIBERTY_FILES="$(SLOW_LIBERTY)")

$(TOP)/place_slack.rpt: $(TOP)/place.done flow/scripts/slack.tcl
	$(call layout_script,flow/scripts/slack.tcl,$@,DATABASE=$(TOP)/results/3_place.odb \
	  SDC=$(TOP)/results/3_place.sdc LIBERTY_FILES="$(SLOW_LIBERTY) $(MACRO_LIBERTY) $(LANE)/tie_lane_slow.lib")

# pictures of the placed levels
runs/tie_lane_place.png: $(LANE)/place.done
	$(call picture,$(LANE)/3_place.def,$@,300,$(LANE)/logs/picture.log)

runs/tie_top_place.png: $(TOP)/place.done
	$(call picture,$(TOP)/3_place.def,$@,1000,$(TOP)/logs/picture.log)

# checks for continuous integration
ci: ci-model ci-bench ci-mutants reset-x ci-lane-place ci-equivalence ci-early check-floorplan

# the reference model's own tests, and the committed cases against a fresh generation
ci-model:
	mkdir -p $(BUILD)
	python3 -m unittest discover -s model -q
	python3 model/gen_cases.py --check > $(BUILD)/gen_cases_check.log

# mutants of the RTL against the testbenches at both levels
ci-mutants:
	signoff run signoff/tie_top.toml --only mutants --out $(BUILD)/signoff/tie_top.mutants -j 6
	signoff run signoff/tie_lane.toml --only mutants --out $(BUILD)/signoff/tie_lane.mutants -j 6

# four-state reset check: no control output unknown after reset, with every lane disarmed
reset-x:
	$(call reset_x_check,.,$(BUILD)/reset_x)

# the testbench on the RTL at both levels
ci-bench:
	signoff run signoff/tie_top.toml --only lock,design,bench --out $(BUILD)/signoff/tie_top.bench -j 4
	signoff run signoff/tie_lane.toml --only lock,design,bench --out $(BUILD)/signoff/tie_lane.bench -j 4

ci-lane-place: $(LANE)/place.done
	$(call layout_script,flow/scripts/check_setup.tcl,$(LANE)/logs/check_setup.log,\
	  DATABASE=$(LANE)/results/3_place.odb SDC=$(LANE_SDC) LIBERTY_FILES="$(SLOW_LIBERTY)")
	@tail -3 $(LANE)/logs/check_setup.log

ci-equivalence: $(LANE)/place.done
	$(call equivalence,tie_lane,$(LANE)/3_place.v,,scan_out,core_clk$(COMMA) adc_clk)

ci-early: $(LANE)/place.done $(LANE)/views.done $(BUILD)/synth/tie_top/done
	signoff run signoff/tie_lane.toml --early $(LANE)/3_place.def --out $(BUILD)/signoff/tie_lane.early
	signoff run signoff/tie_top.toml --early $(TOP)/synth.v --out $(BUILD)/signoff/tie_top.early

check-floorplan: $(LANE)/place.done $(TOP)/place.done
	$(call layout_script,flow/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log,\
	  DATABASE=$(LANE)/results/3_place.odb LEVEL=tie_lane CONFIG=flow/tie_lane/config.mk)
	@tail -2 $(LANE)/logs/check_floorplan.log
	$(call layout_script,flow/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log,\
	  DATABASE=$(TOP)/results/3_place.odb LEVEL=tie_top CONFIG=flow/tie_top/config.mk)
	@tail -2 $(TOP)/logs/check_floorplan.log

clean:
	rm -rf $(BUILD)/synth $(LANE) $(TOP) $(EQUIVALENCE_DIR)

FORCE:
