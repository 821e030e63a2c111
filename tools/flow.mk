EMPTY :=
SPACE := $(EMPTY) $(EMPTY)
COMMA := ,

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
EQUIVALENCE_DIR = $(BUILD)/equivalence
PICTURES := openroad

# One level's netlist: $(call synthesize,LEVEL,SDC,SOURCES,BLACK_BOXES[,FOLDER]), in
# build/synth/FOLDER, by default the level's name. The sources are copied first and listed
# in sources.f, so that the equivalence check reads the text that was synthesized.
synth_folder = $(BUILD)/synth/$(if $(5),$(5),$(1))

define synthesize
rm -rf $(synth_folder)/sources
mkdir -p $(synth_folder)/sources
cp $(3) $(synth_folder)/sources
printf '%s\n' $(addprefix $(synth_folder)/sources/,$(notdir $(3))) > $(synth_folder)/sources.f
SYNTH_OUT=$(synth_folder) \
SYNTH_THREADS=$(THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_TECH_LEF=$(TECH_LEF) \
SYNTH_CELL_LEF="$(CELL_LEF) $(MACRO_LEF)" \
SYNTH_SOURCES="$(addprefix $(synth_folder)/sources/,$(notdir $(3)))" \
SYNTH_BLACKBOXES="$(4)" \
SYNTH_SDC=$(2) \
SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
$(SYNTHESIS) tools/synth.tcl $(1) > $(synth_folder)/synth.log 2>&1 \
  || { tail -20 $(synth_folder)/synth.log; exit 1; }
endef

# The stock flow, driven by its own makefile, with the router in place of OpenROAD:
# $(call layout_flow,LEVEL,SDC[,FOLDER]), working in build/FOLDER, by default the level's name.
flow_folder = $(abspath $(BUILD)/$(if $(3),$(3),$(1)))

define layout_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(flow_folder) \
  RESULTS_DIR=$(flow_folder)/results \
  LOG_DIR=$(flow_folder)/logs \
  REPORTS_DIR=$(flow_folder)/reports \
  OBJECTS_DIR=$(flow_folder)/objects \
  OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  PROJECT_BUILD=$(abspath $(BUILD)) \
  PROJECT_FLOW_DIR=$(CURDIR)/flow \
  PROJECT_SDC=$(abspath $(2))
endef

# a script in a session of the router: $(call layout_script,SCRIPT,LOG,VARIABLES)
define layout_script
env $(3) $(LAYOUT) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# a picture of a DEF: $(call picture,DEF,PNG,WIDTH,LOG)
define picture
QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(BLOCK_LEF)" \
  DEF_FILE=$(1) IMAGE_FILE=$(2) IMAGE_WIDTH=$(3) $(PICTURES) -no_splash -exit flow/scripts/picture.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
endef

# Equivalence of a placed netlist with the RTL. The checker refuses paths through links
# and inputs in its working folder, so it runs in the real folder with the inputs below.
# $(call equivalence,LEVEL,NETLIST,BLACK_BOXES,REMOVED_PORTS,CLOCKS)
define equivalence
rm -rf $(EQUIVALENCE_DIR)/$(1)
mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/net.v
cp -r $(BUILD)/synth/$(1)/stages $(EQUIVALENCE_DIR)/$(1)/in/stages
$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY) $(MACRO_LIBERTY)) \
  $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
  --findings $(EQUIVALENCE_DIR)/$(1)/in/ref.findings -o $(EQUIVALENCE_DIR)/$(1)/in/ref.v -f $(BUILD)/synth/$(1)/sources.f \
  > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/$(1)/ref.log; exit 1; }
sed -e 's/@TOP@/$(1)/g' \
  -e "s|@LIBERTY@|$(subst $(SPACE),$(COMMA) ,$(strip $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),'$(lib)')))|" \
  -e 's/@CLOCKS@/$(5)/' -e 's/@THREADS@/$(THREADS)/' \
  tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/$(1)/job.yaml
cd "$$(realpath $(EQUIVALENCE_DIR)/$(1))" && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; tail -5 eqcheck.out; exit $$status
endef
