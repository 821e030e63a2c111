# Each level hands off its own final layout.
handoff_layout = $(1)

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_LIBERTY_slow = $(SLOW_LIBERTY)
HANDOFF_LIBERTY_typical = $(TYPICAL_LIBERTY)
HANDOFF_LIBERTY_fast = $(FAST_LIBERTY)
HANDOFF_RECORD = python3 checks/handoff_views.py record
HANDOFF_CHECK = python3 checks/handoff_views.py check

# hand-off views of both routed levels, one folder a level, each with its manifest
.PHONY: handoff
handoff: $(HANDOFF)/tie_lane/manifest.csv $(HANDOFF)/tie_top/manifest.csv

# Each stage reruns when the digest of its inputs changes, the level's layout among them,
# so that no file is older than that layout. It leaves a record of its run and commit for
# the manifest.
# $(call handoff_level,LEVEL,GDS_RUN,GDS_NOTE)
define handoff_level
$(HANDOFF)/run/$(1)/gds.inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done FORCE
	@$$(STAMP) $$@ $(BUILD)/$(call handoff_layout,$(1))/final.gds $(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb

$(HANDOFF)/run/$(1)/gds.record: $(HANDOFF)/run/$(1)/gds.inputs
	mkdir -p $(HANDOFF)/$(1)
	cp -p $(BUILD)/$(call handoff_layout,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	$$(HANDOFF_RECORD) $$@ --stage gds --run "$(2)" --note "$(3)"

# The platform's RC rules hold one model, which the flow and the sign-off extract once
# and time at SS, TT and FF alike.
$(HANDOFF)/run/$(1)/parasitics.inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done FORCE
	@$$(STAMP) $$@ $(BUILD)/$(call handoff_layout,$(1))/results/6_final.spef $(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb

$(HANDOFF)/run/$(1)/parasitics.record: $(HANDOFF)/run/$(1)/parasitics.inputs
	mkdir -p $(HANDOFF)/$(1)
	cp -p $(BUILD)/$(call handoff_layout,$(1))/results/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	$$(HANDOFF_RECORD) $$@ --stage parasitics --run $(BUILD)/$(call handoff_layout,$(1))/logs/6_report.log \
	  --note "one RC model in the platform's rules, for SS, TT and FF"

$(HANDOFF)/run/$(1)/constraints.inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done FORCE
	@$$(STAMP) $$@ $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb

$(HANDOFF)/run/$(1)/constraints.record: $(HANDOFF)/run/$(1)/constraints.inputs
	mkdir -p $(HANDOFF)/$(1)
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(1)_$(mode).sdc $(HANDOFF)/$(1)/$(1)_$(mode).sdc &&) true
	$$(HANDOFF_RECORD) $$@ --stage constraints --run "$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)" \
	  --note "as the sign-off reads them; port budgets come from the sign-off's sdc.tcl at the mean clock arrival"

# netlists without and with the physical-only cells, the supplied netlist for LVS, the abstract
$(HANDOFF)/run/$(1)/export.inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done FORCE
	@$$(STAMP) $$@ $(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb flow/scripts/handoff_export.tcl

$(HANDOFF)/run/$(1)/export.record: $(HANDOFF)/run/$(1)/export.inputs
	mkdir -p $(HANDOFF)/$(1)
	$$(call layout_script,flow/scripts/handoff_export.tcl,$(HANDOFF)/run/$(1)/export.log,\
	  DATABASE=$(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v POWER_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v \
	  ABSTRACT=$(HANDOFF)/$(1)/$(1).lef)
	$$(HANDOFF_RECORD) $$@ --stage export --run $(HANDOFF)/run/$(1)/export.log \
	  --note "the physical netlist adds fill, tap and decap cells; the _pg netlist has them with supplies, for LVS"

# every spare cell with its cluster and place, for changes in metal alone
$(HANDOFF)/run/$(1)/spares.inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done FORCE
	@$$(STAMP) $$@ $(BUILD)/$(call handoff_layout,$(1))/results/6_final.def flow/scripts/spare_list.py

$(HANDOFF)/run/$(1)/spares.record: $(HANDOFF)/run/$(1)/spares.inputs
	mkdir -p $(HANDOFF)/$(1)
	python3 flow/scripts/spare_list.py $(BUILD)/$(call handoff_layout,$(1))/results/6_final.def $(HANDOFF)/$(1)/$(1)_spares.csv
	$$(HANDOFF_RECORD) $$@ --stage spares --run $(BUILD)/$(call handoff_layout,$(1))/results/6_final.def \
	  --note "x and y are each cell's placement origin in um"

# The check runs each time. A missing, empty or stale file fails it, and its stage's record
# is removed so that the next make runs that stage again.
HANDOFF_VIEWS_$(1) = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  --files $(HANDOFF)/run/$(1)/views_$(mode)_$(corner).record $(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib))

$(HANDOFF)/$(1)/manifest.csv: $(foreach stage,gds parasitics constraints export spares \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),views_$(mode)_$(corner))),$(HANDOFF)/run/$(1)/$(stage).record) FORCE
	$$(HANDOFF_CHECK) --manifest $$@ $(foreach layout,$(1) $(if $(filter tie_top,$(1)),tie_lane),--layout $(BUILD)/$(call handoff_layout,$(layout))/results/6_final.odb) \
	  --files $(HANDOFF)/run/$(1)/gds.record $(HANDOFF)/$(1)/$(1).gds \
	  --files $(HANDOFF)/run/$(1)/parasitics.record $(HANDOFF)/$(1)/$(1).spef \
	  --files $(HANDOFF)/run/$(1)/constraints.record $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	  --files $(HANDOFF)/run/$(1)/export.record $(foreach name,$(1).v $(1)_physical.v $(1)_pg.v $(1).lef,$(HANDOFF)/$(1)/$(name)) \
	  --files $(HANDOFF)/run/$(1)/spares.record $(HANDOFF)/$(1)/$(1)_spares.csv \
	  $$(HANDOFF_VIEWS_$(1))
endef

# Views from constraints without the driving cell, which the model would count into every
# arc. The top's read the lane's view of the same mode and corner.
# $(call handoff_view,LEVEL,MODE,CORNER,NOTE)
define handoff_view
HANDOFF_LIBERTY_$(1)_$(2)_$(3) = $$(HANDOFF_LIBERTY_$(3)) \
  $(if $(filter tie_top,$(1)),$$(MACRO_LIBERTY) $(HANDOFF)/tie_lane/tie_lane_$(2)_$(3).lib)

$(HANDOFF)/run/$(1)/views_$(2)_$(3).inputs: $(BUILD)/$(call handoff_layout,$(1))/final.done $(HANDOFF)/run/$(1)/$(2).sdc \
  $(if $(filter tie_top,$(1)),$(HANDOFF)/run/tie_lane/views_$(2)_$(3).record) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb $(BUILD)/$(call handoff_layout,$(1))/results/6_final.spef \
	  $(HANDOFF)/run/$(1)/$(2).sdc flow/scripts/handoff_views.tcl $$(HANDOFF_LIBERTY_$(1)_$(2)_$(3))

$(HANDOFF)/run/$(1)/views_$(2)_$(3).record: $(HANDOFF)/run/$(1)/views_$(2)_$(3).inputs
	mkdir -p $(HANDOFF)/$(1)
	$$(call layout_script,flow/scripts/handoff_views.tcl,$(HANDOFF)/run/$(1)/views_$(2)_$(3).log,\
	  DATABASE=$(BUILD)/$(call handoff_layout,$(1))/results/6_final.odb PARASITICS=$(BUILD)/$(call handoff_layout,$(1))/results/6_final.spef \
	  SDC=$(HANDOFF)/run/$(1)/$(2).sdc LEVEL=$(1) LIBRARY_NAME=$(1)_$(2)_$(3) \
	  LIBERTY_FILES="$$(HANDOFF_LIBERTY_$(1)_$(2)_$(3))" TIMING_VIEW=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib)
	$$(HANDOFF_RECORD) $$@ --stage "views $(2) $(3)" --run $(HANDOFF)/run/$(1)/views_$(2)_$(3).log --note "$(4)"
endef

# $(call handoff_mode,LEVEL,MODE)
define handoff_mode
$(HANDOFF)/run/$(1)/$(2).sdc: constraints/$(1)_$(2).sdc
	mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@
endef

$(eval $(call handoff_level,tie_lane,$(BUILD)/tie_lane/final.gds from the flow's GDS step,))
$(eval $(call handoff_level,tie_top,$(BUILD)/tie_top/final.gds, with the lane's cells restored by flow/scripts/block_cells.py,\
  merged with the lane's GDS and the standard cells; the register-file macros have no layout in the kit))

$(foreach level,tie_lane tie_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,tie_lane,$(mode),$(corner),))\
  $(eval $(call handoff_view,tie_top,$(mode),$(corner),reads the lane's view and the macros' typical-only Liberty; arcs through the macros are estimates))))
