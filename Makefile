BUILD := build
THREADS := 8
SYNTH_EFFORT := medium
SIGNOFF_HELPERS := /opt/signoff

include tools/flow.mk
include tools/four_state.mk
include tools/checks.mk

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

# The layout flow repairs hold in functional mode for scan shift too. Its constraints leave
# scan_en free, so that the chains' shift paths are timed, and keep hold between clocks,
# whose crossings become paths on one clock in shift. Sign-off's modes hold scan_en by case
# analysis and leave crossings to the synchronizers.
LANE_FLOW_SDC := $(LANE)/flow.sdc
TOP_FLOW_SDC := $(TOP)/flow.sdc
STAMP := python3 flow/scripts/stamp.py


.PHONY: all synth place route views reports images signoff release release-lane release-top ci ci-function ci-layout ci-mutants-top ci-mutants-lane ci-model ci-bench ci-mutants ci-lane-place ci-equivalence ci-early check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place views reports images

synth: $(BUILD)/synth/tie_lane/done $(BUILD)/synth/tie_top/done
place: $(LANE)/place.done $(TOP)/place.done
route: $(LANE)/final.done $(TOP)/final.done
views: $(LANE)/views.done
images: runs/tie_lane_place.png runs/tie_top_place.png runs/tie_lane_route.png runs/tie_top_route.png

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
  flow/scripts/spare_plan.tcl flow/scripts/spare_cells.tcl flow/scripts/pre_repair_timing.tcl \
  $(wildcard flow/$(1)/*.tcl) flow/$(1)/config.mk

$(LANE)/floorplan.inputs: $(BUILD)/synth/tie_lane/done $(LANE_FLOW_SDC) FORCE
	@$(STAMP) $@ $(BUILD)/synth/tie_lane/tie_lane.v $(call FLOORPLAN_SCRIPTS,tie_lane) $(LANE_FLOW_SDC) -- $(DONT_USE)

$(LANE)/floorplan.done: $(LANE)/floorplan.inputs
	$(call import_netlist,tie_lane,$(LANE_FLOW_SDC))
	$(call layout_flow,tie_lane,$(LANE_FLOW_SDC)) do-1_synth do-floorplan
	@touch $@

$(LANE)/place.inputs: $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LANE)/floorplan.inputs flow/scripts/export.tcl -- $(PLACE_STEPS)

$(LANE)/place.done: $(LANE)/place.inputs
	$(call layout_flow,tie_lane,$(LANE_FLOW_SDC)) $(PLACE_STEPS)
	cp $(LANE)/results/3_6_place_repair_timing.odb $(LANE)/results/3_place.odb
	$(call export_stage,tie_lane,3_place,scan_out*)
	@touch $@

$(TOP)/floorplan.inputs: $(BUILD)/synth/tie_top/done $(LANE)/views.done $(TOP_FLOW_SDC) FORCE
	@$(STAMP) $@ $(BUILD)/synth/tie_top/tie_top.v $(LANE)/views.inputs $(call FLOORPLAN_SCRIPTS,tie_top) $(TOP_FLOW_SDC) -- $(DONT_USE)

$(TOP)/floorplan.done: $(TOP)/floorplan.inputs
	$(call import_netlist,tie_top,$(TOP_FLOW_SDC))
	$(call layout_flow,tie_top,$(TOP_FLOW_SDC)) do-1_synth do-floorplan
	@touch $@

$(TOP)/place.inputs: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP)/floorplan.inputs flow/scripts/export.tcl -- $(PLACE_STEPS)

$(TOP)/place.done: $(TOP)/place.inputs
	$(call layout_flow,tie_top,$(TOP_FLOW_SDC)) $(PLACE_STEPS)
	cp $(TOP)/results/3_6_place_repair_timing.odb $(TOP)/results/3_place.odb
	$(call export_stage,tie_top,3_place,scan_out*)
	@touch $@

# Later stages, each in a make call of its own that saves its database: the clock tree
# with timing repair behind it, global routing with repair, detailed routing with fill
# cells, and the final database, DEF and GDS. A stage reruns when the digest of the stage
# before it or of its hooks changes.
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/port_buffers.tcl
TOP_CTS_SCRIPTS := flow/tie_top/pre_cts.tcl flow/tie_top/post_cts.tcl flow/tie_top/memory_clocks.tcl flow/tie_top/branch_clocks.tcl flow/tie_top/scan_clock.tcl
CTS_STEPS := do-cts
GRT_STEPS := do-5_1_grt
ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS := do-finish do-gds

# $(call layout_stage,LEVEL,STAGE,PREVIOUS,SDC,FILES,STEPS)
define layout_stage
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3).done FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/$(3).inputs $(5) -- $(6)

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).inputs
	$$(call layout_flow,$(1),$(4)) $(6)
	@touch $$@
endef

$(eval $(call layout_stage,tie_lane,cts,place,$(LANE_FLOW_SDC),$(CTS_SCRIPTS),$(CTS_STEPS)))
$(eval $(call layout_stage,tie_lane,grt,cts,$(LANE_FLOW_SDC),,$(GRT_STEPS)))
$(eval $(call layout_stage,tie_lane,route,grt,$(LANE_FLOW_SDC),,$(ROUTE_STEPS)))
$(eval $(call layout_stage,tie_lane,finish,route,$(LANE_FLOW_SDC),,$(FINAL_STEPS)))
$(eval $(call layout_stage,tie_top,cts,place,$(TOP_FLOW_SDC),$(CTS_SCRIPTS) $(TOP_CTS_SCRIPTS),$(CTS_STEPS)))
$(eval $(call layout_stage,tie_top,grt,cts,$(TOP_FLOW_SDC),,$(GRT_STEPS)))
$(eval $(call layout_stage,tie_top,route,grt,$(TOP_FLOW_SDC),,$(ROUTE_STEPS)))
$(eval $(call layout_stage,tie_top,finish,route,$(TOP_FLOW_SDC),$(LANE)/final.gds,$(FINAL_STEPS)))

# the top's GDS takes in the lane's
$(TOP)/finish.inputs: $(LANE)/final.done

# the files that sign-off reads
$(LANE)/final.done: $(LANE)/finish.done
	cp $(LANE)/results/6_final.def $(LANE)/final.def
	cp $(LANE)/results/6_final.gds $(LANE)/final.gds
	@touch $@

$(TOP)/final.done: $(TOP)/finish.done $(TOP)/shift_window.rpt flow/scripts/block_cells.py
	cp $(TOP)/results/6_final.def $(TOP)/final.def
	python3 flow/scripts/block_cells.py $(TOP)/results/6_final.gds $(LANE)/final.gds tie_lane tie_top_ $(TOP)/final.gds
	@touch $@

# In shift each lane's adc_clk pin must come within the window of its core_clk pin that the
# lane's shift constraints state, at every corner.
SHIFT_WINDOW_PS := 60
UPPER = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))
SHIFT_WINDOW = DATABASE=$(1)/results/6_final.odb PARASITICS=$(1)/results/6_final.spef \
  SDC=constraints/tie_top_shift.sdc SHIFT_WINDOW_PS=$(SHIFT_WINDOW_PS)

# $(call shift_window_rule,FOLDER,STAGE)
define shift_window_rule
$(1)/shift_window.rpt: $(1)/$(2).done flow/tie_top/shift_window.tcl constraints/tie_top_shift.sdc
	$$(foreach corner,slow typical fast,env $$(call SHIFT_WINDOW,$(1)) CORNER_NAME=$$(corner) \
	  LIBERTY_FILES="$$($$(call UPPER,$$(corner))_LIBERTY) $$(call TOP_VIEWS,$$(corner))" \
	  $$(LAYOUT) -no_splash -threads 2 -exit flow/tie_top/shift_window.tcl > $(1)/logs/shift_window_$$(corner).log 2>&1 &) wait
	for corner in slow typical fast; do \
	  grep -q "^shift window $$$$corner u_lane7" $(1)/logs/shift_window_$$$$corner.log \
	    && ! grep -q "^Error\|outside the shift window" $(1)/logs/shift_window_$$$$corner.log \
	    || { tail -5 $(1)/logs/shift_window_$$$$corner.log; exit 1; }; \
	done
	grep -h "^shift window" $(1)/logs/shift_window_slow.log $(1)/logs/shift_window_typical.log \
	  $(1)/logs/shift_window_fast.log > $$@
endef

$(eval $(call shift_window_rule,$(TOP),finish))

# The lane's abstract and timing views at the slow, fast and typical corners from the
# routed lane, one corner a session, from constraints without the driving cell, which the
# views would otherwise count into every arc. Continuous integration takes them from the
# placed lane with estimated parasitics instead (LANE_VIEWS=place), for the top's early
# run on its synthesized netlist and its floorplan check.
LANE_VIEWS := final
ifeq ($(LANE_VIEWS),place)
VIEW_STAGE := place
VIEW_SETTINGS = DATABASE=$(LANE)/results/3_place.odb PARASITICS= SDC=$(LANE)/views.sdc
else
VIEW_STAGE := finish
VIEW_SETTINGS = DATABASE=$(LANE)/results/6_final.odb PARASITICS=$(LANE)/results/6_final.spef SDC=$(LANE)/views.sdc
endif

$(LANE)/views.inputs: $(LANE)/$(VIEW_STAGE).done FORCE
	@$(STAMP) $@ $(LANE)/$(VIEW_STAGE).inputs flow/scripts/views.tcl $(LANE_SDC) -- $(VIEW_STAGE)

$(LANE)/views.done: $(LANE)/views.inputs
	grep -v "set_driving_cell" $(LANE_SDC) > $(LANE)/views.sdc
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_slow.log,$(VIEW_SETTINGS) CORNER_NAME=slow \
	  LIBERTY_FILES="$(SLOW_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_slow.lib ABSTRACT=$(LANE)/tie_lane.lef)
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_fast.log,$(VIEW_SETTINGS) CORNER_NAME=fast \
	  LIBERTY_FILES="$(FAST_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_fast.lib ABSTRACT=)
	$(call layout_script,flow/scripts/views.tcl,$(LANE)/logs/views_typical.log,$(VIEW_SETTINGS) CORNER_NAME=typical \
	  LIBERTY_FILES="$(TYPICAL_LIBERTY)" TIMING_VIEW=$(LANE)/tie_lane_typical.lib ABSTRACT=)
	@touch $@

# A level's flow/LEVEL/hold.sdc adds the earlier arrivals of other modes.
$(BUILD)/%/flow.sdc: constraints/%_func.sdc $(wildcard flow/*/hold.sdc)
	mkdir -p $(@D)
	grep -v -F -x "set_case_analysis 0 [get_ports scan_en]" $< \
	  | grep -v -E "^set_false_path -hold -from \[get_clocks \w+\] -to \[get_clocks \w+\]$$" > $@
	if [ -f flow/$*/hold.sdc ]; then cat flow/$*/hold.sdc >> $@; fi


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

# setup slack of the placed levels at the slow corner, and the routed levels' timing at
# every corner from their extracted parasitics
reports: $(LANE)/place_slack.rpt $(TOP)/place_slack.rpt $(LANE)/final_timing.rpt $(TOP)/final_timing.rpt

CORNER_LIBERTY = CORNER_NAMES="slow typical fast" SLOW_LIBERTY="$(SLOW_LIBERTY) $(1)" \
  TYPICAL_LIBERTY="$(TYPICAL_LIBERTY) $(2)" FAST_LIBERTY="$(FAST_LIBERTY) $(3)"
TOP_VIEWS = $(MACRO_LIBERTY) $(LANE)/tie_lane_$(1).lib

$(LANE)/final_timing.rpt: $(LANE)/finish.done flow/scripts/stage_report.tcl
	$(call layout_script,flow/scripts/stage_report.tcl,$@,DATABASE=$(LANE)/results/6_final.odb \
	  SDC=$(LANE_SDC) PARASITICS=$(LANE)/results/6_final.spef $(call CORNER_LIBERTY,,,))

$(TOP)/final_timing.rpt: $(TOP)/finish.done flow/scripts/stage_report.tcl
	$(call layout_script,flow/scripts/stage_report.tcl,$@,DATABASE=$(TOP)/results/6_final.odb \
	  SDC=$(TOP_SDC) PARASITICS=$(TOP)/results/6_final.spef \
	  $(call CORNER_LIBERTY,$(call TOP_VIEWS,slow),$(call TOP_VIEWS,typical),$(call TOP_VIEWS,fast)))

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

# pictures of the routed levels
runs/tie_lane_route.png: $(LANE)/final.done
	$(call picture,$(LANE)/final.def,$@,300,$(LANE)/logs/picture_route.log)

runs/tie_top_route.png: $(TOP)/final.done
	$(call picture,$(TOP)/final.def,$@,1000,$(TOP)/logs/picture_route.log)

# Sign-off of the lane and of the top. The top's run reads the lane's report, so the lane goes
# first and its folder is the one that the top's configuration names.
SIGNOFF_JOBS := $(THREADS)
SIGNOFF_TOP := $(LANE)/final.done $(LANE)/views.done $(TOP)/final.done

signoff: $(SIGNOFF_TOP)
	signoff run signoff/tie_lane.toml --out $(BUILD)/sig_full_lane -j $(SIGNOFF_JOBS)
	signoff run signoff/tie_top.toml --out $(BUILD)/sig_full_top -j $(SIGNOFF_JOBS)
	$(MAKE) -k signoff-checks reset-x

# The release bars of both levels side by side, after make signoff: at a release only the
# design's own testbench counts, and nothing may stand open. The top's run reads the lane's
# report of that sign-off.
RELEASE_JOBS := 7

release: $(SIGNOFF_TOP)
	$(MAKE) --no-print-directory -j 2 -O release-lane release-top

release-lane:
	signoff run signoff/tie_lane.toml --release --out $(BUILD)/sig_release_lane -j $(RELEASE_JOBS)

release-top:
	signoff run signoff/tie_top.toml --release --out $(BUILD)/sig_release_top -j $(RELEASE_JOBS)

# the project's own sign-off checks, on the sign-off run's final netlists and parasitics
# where both levels have them, else on the placed layouts with estimated parasitics
CHECK_FINAL = $(and $(wildcard $(BUILD)/sig_full_lane/layout/final.v),$(wildcard $(BUILD)/sig_full_top/layout/final.v))
CHECK_DEFS = $(foreach level,lane top,--tie_$(level)-def $(if $(CHECK_FINAL),$(BUILD)/sig_full_$(level)/layout/final.def,$(BUILD)/tie_$(level)/3_place.def))
CHECK_LAYOUTS = $(CHECK_DEFS) $(if $(CHECK_FINAL),$(foreach level,lane top,--tie_$(level)-netlist $(BUILD)/sig_full_$(level)/layout/final.v --tie_$(level)-spef '$(BUILD)/sig_full_$(level)/parasitics/{corner}.spef'))
CHECKS := check-scan-shift check-flat-timing check-clock-skew check-hold-area check-idle-power check-floorplan-figures check-clock-slew check-lane-idle-reset check-idle-adc-reset check-branch-wake \
  check-standby check-standby-netlist check-spares check-burst
.PHONY: signoff-checks $(CHECKS)

signoff-checks: $(CHECKS)

check-scan-shift:
	$(call check_scan_shift,$(CHECK_LAYOUTS))

check-flat-timing:
	$(call check_flat_timing,$(CHECK_LAYOUTS))

check-clock-skew:
	$(call check_clock_skew,$(CHECK_LAYOUTS))

check-idle-power:
	$(call check_idle_power,$(CHECK_LAYOUTS))

check-hold-area:
	python3 checks/hold_area.py $(CHECK_DEFS)

check-floorplan-figures:
	python3 checks/floorplan_figures.py $(CHECK_DEFS)

check-clock-slew:
	python3 checks/clock_slew_limit.py

# the spare clusters of both final layouts against their plan
check-spares:
	$(call layout_script,flow/check_spares.tcl,$(LANE)/logs/check_spares.log,\
	  DATABASE=$(LANE)/results/6_final.odb LEVEL=tie_lane)
	@tail -2 $(LANE)/logs/check_spares.log
	$(call layout_script,flow/check_spares.tcl,$(TOP)/logs/check_spares.log,\
	  DATABASE=$(TOP)/results/6_final.odb LEVEL=tie_top)
	@tail -2 $(TOP)/logs/check_spares.log

# an ADC reset alone on an idle lane, then arming on a flat input: no edge, no ring write
LANE_BENCH_DIR := $(BUILD)/lane_idle_reset
check-lane-idle-reset:
	rm -rf $(LANE_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tie_lane_tb --Mdir $(LANE_BENCH_DIR) -o bench -Itb \
	  $(sort $(wildcard tb/cells/*.sv)) $(LANE_RTL) models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv tb/tie_lane_tb.sv \
	  > $(LANE_BENCH_DIR).log 2>&1 || { tail -20 $(LANE_BENCH_DIR).log; exit 1; }
	$(LANE_BENCH_DIR)/bench +test=idle_adc_reset +period_ns=1.111 > $(LANE_BENCH_DIR)/run.log 2>&1
	grep "idle adc reset\|BENCH" $(LANE_BENCH_DIR)/run.log
	grep "BENCH" $(LANE_BENCH_DIR)/run.log | tail -1 | grep -q -x "BENCH PASS"
	! grep -q "BENCH FAIL" $(LANE_BENCH_DIR)/run.log

# ADC resets on idle lanes after each way of stopping a run, then an access that opens the
# lane's core clock: no stale word is read, then or after the next arming
IDLE_ADC_RESET_DIR := $(BUILD)/idle_adc_reset
IDLE_ADC_RESET_BENCH := tb/tie_tb_model_pkg.sv tb/tie_tb_adc.sv tb/tie_tb_reg_port.sv tb/tie_tb_stream_sink.sv \
  tests/adc_reset/tie_adc_reset_tb.sv
check-idle-adc-reset:
	rm -rf $(IDLE_ADC_RESET_DIR)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tie_adc_reset_tb --Mdir $(IDLE_ADC_RESET_DIR) -o bench -Itb \
	  $(sort $(wildcard tb/cells/*.sv)) $(TOP_RTL) models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $(IDLE_ADC_RESET_BENCH) \
	  > $(IDLE_ADC_RESET_DIR).log 2>&1 || { tail -20 $(IDLE_ADC_RESET_DIR).log; exit 1; }
	$(IDLE_ADC_RESET_DIR)/bench +period_ns=1.111 > $(IDLE_ADC_RESET_DIR)/run.log 2>&1 || { tail -20 $(IDLE_ADC_RESET_DIR)/run.log; exit 1; }
	grep "CASE\|cases\|BENCH" $(IDLE_ADC_RESET_DIR)/run.log
	grep "BENCH" $(IDLE_ADC_RESET_DIR)/run.log | tail -1 | grep -q -x "BENCH PASS"
	! grep -q "BENCH FAIL" $(IDLE_ADC_RESET_DIR)/run.log

# Runs of four-crossing words and 1010 bursts, with no word lost, at the smallest and the
# largest fraction width. Each width builds on a copy of the package with FRAC_BITS set.
BURST_BENCH_DIR := $(BUILD)/burst
BURST_BENCH := tb/tie_tb_model_pkg.sv tb/tie_tb_adc.sv tb/tie_tb_reg_port.sv tb/tie_tb_stream_sink.sv \
  tests/burst/tie_burst_tb.sv
BURST_CHECKS := check-burst-8 check-burst-12
.PHONY: check-burst $(BURST_CHECKS)

check-burst: $(BURST_CHECKS)

$(BURST_CHECKS): check-burst-%:
	rm -rf $(BURST_BENCH_DIR)/$*
	mkdir -p $(BURST_BENCH_DIR)/$*
	sed 's/FRAC_BITS = [0-9]*;/FRAC_BITS = $*;/' $(PACKAGE) > $(BURST_BENCH_DIR)/$*/tie_pkg.sv
	grep -q "FRAC_BITS = $*;" $(BURST_BENCH_DIR)/$*/tie_pkg.sv
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tie_burst_tb --Mdir $(BURST_BENCH_DIR)/$*/obj -o bench -Itb \
	  $(sort $(wildcard tb/cells/*.sv)) $(BURST_BENCH_DIR)/$*/tie_pkg.sv $(filter-out $(PACKAGE),$(TOP_RTL)) \
	  models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $(BURST_BENCH) \
	  > $(BURST_BENCH_DIR)/$*/build.log 2>&1 || { tail -20 $(BURST_BENCH_DIR)/$*/build.log; exit 1; }
	$(BURST_BENCH_DIR)/$*/obj/bench +period_ns=1.111 > $(BURST_BENCH_DIR)/$*/run.log 2>&1 \
	  || { tail -20 $(BURST_BENCH_DIR)/$*/run.log; exit 1; }
	grep "FRAC_BITS\|^lane\|BENCH" $(BURST_BENCH_DIR)/$*/run.log
	grep -q -x "NOTE FRAC_BITS $*" $(BURST_BENCH_DIR)/$*/run.log
	grep "BENCH" $(BURST_BENCH_DIR)/$*/run.log | tail -1 | grep -q -x "BENCH PASS"
	! grep -q "BENCH FAIL" $(BURST_BENCH_DIR)/$*/run.log

# the top's branch clock gate: each wake-up started in the first closed cycles
BRANCH_BENCH_DIR := $(BUILD)/branch_wake
BRANCH_BENCH := tb/tie_tb_model_pkg.sv tb/tie_tb_adc.sv tb/tie_tb_reg_port.sv tb/tie_tb_stream_sink.sv \
  tests/branch/tie_branch_tb.sv
check-branch-wake:
	rm -rf $(BRANCH_BENCH_DIR)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tie_branch_tb --Mdir $(BRANCH_BENCH_DIR) -o bench -Itb \
	  $(sort $(wildcard tb/cells/*.sv)) $(TOP_RTL) models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $(BRANCH_BENCH) \
	  > $(BRANCH_BENCH_DIR).log 2>&1 || { tail -20 $(BRANCH_BENCH_DIR).log; exit 1; }
	$(BRANCH_BENCH_DIR)/bench +period_ns=1.111 > $(BRANCH_BENCH_DIR)/run.log 2>&1 || { tail -20 $(BRANCH_BENCH_DIR)/run.log; exit 1; }
	grep "BENCH" $(BRANCH_BENCH_DIR)/run.log
	grep "BENCH" $(BRANCH_BENCH_DIR)/run.log | tail -1 | grep -q -x "BENCH PASS"
	! grep -q "BENCH FAIL" $(BRANCH_BENCH_DIR)/run.log

# MARK_STATUS standby and the ID, on the RTL with the probes that classify each read by the
# terms before its sample edge, and on the final netlists by the ports alone
STANDBY_BENCH_DIR := $(BUILD)/standby
STANDBY_BENCH := tb/tie_tb_model_pkg.sv tb/tie_tb_adc.sv tb/tie_tb_reg_port.sv tb/tie_tb_stream_sink.sv \
  tests/standby/tie_standby_tb.sv
check-standby:
	rm -rf $(STANDBY_BENCH_DIR)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tie_standby_tb --Mdir $(STANDBY_BENCH_DIR) -o bench -Itb +define+STANDBY_PROBES \
	  $(sort $(wildcard tb/cells/*.sv)) $(TOP_RTL) models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $(STANDBY_BENCH) \
	  > $(STANDBY_BENCH_DIR).log 2>&1 || { tail -20 $(STANDBY_BENCH_DIR).log; exit 1; }
	$(STANDBY_BENCH_DIR)/bench +period_ns=1.111 > $(STANDBY_BENCH_DIR)/run.log 2>&1 || { tail -20 $(STANDBY_BENCH_DIR)/run.log; exit 1; }
	grep "BENCH" $(STANDBY_BENCH_DIR)/run.log
	grep "BENCH" $(STANDBY_BENCH_DIR)/run.log | tail -1 | grep -q -x "BENCH PASS"
	! grep -q "BENCH FAIL" $(STANDBY_BENCH_DIR)/run.log

check-standby-netlist:
	$(call check_standby_netlist,--tie_lane-netlist $(BUILD)/sig_full_lane/layout/final.v --tie_top-netlist $(BUILD)/sig_full_top/layout/final.v)

# Checks for continuous integration, in three streams side by side: the benches with the
# lane's mutants, the top's mutants, and the layout checks, which take the lane's views
# from its placement.
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-mutants-top ci-layout

ci-function:
	$(MAKE) --no-print-directory -j 1 ci-model ci-bench reset-x check-lane-idle-reset check-idle-adc-reset check-branch-wake check-standby check-burst ci-mutants-lane

ci-layout:
	$(MAKE) --no-print-directory -j 1 LANE_VIEWS=place ci-lane-place ci-equivalence ci-early check-floorplan

# the reference model's own tests, and the committed cases against a fresh generation
ci-model:
	mkdir -p $(BUILD)
	python3 -m unittest discover -s model -q
	python3 model/gen_cases.py --check > $(BUILD)/gen_cases_check.log

# mutants of the RTL against the testbenches at both levels
ci-mutants: ci-mutants-top ci-mutants-lane

ci-mutants-top:
	signoff run signoff/tie_top.toml --only mutants --out $(BUILD)/signoff/tie_top.mutants -j 5

ci-mutants-lane:
	signoff run signoff/tie_lane.toml --only mutants --out $(BUILD)/signoff/tie_lane.mutants -j 4

# four-state reset check: no control output unknown after reset, with every lane disarmed
reset-x:
	$(call reset_x_check,.,$(BUILD)/reset_x)

# the testbench on the RTL at both levels, with its line and branch coverage
ci-bench:
	signoff run signoff/tie_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/tie_top.bench -j 4
	signoff run signoff/tie_lane.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/tie_lane.bench -j 4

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
include tools/handoff.mk
