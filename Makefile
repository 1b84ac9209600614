# SUTTON-TCE implementation

LEVEL ?= tce_tile
NUM_THREADS ?= 4

# The output drain ECO of release 1.1 is a level of its own: the top, built
# from a patched copy of the RTL onto the routed release 1.0 top
ECO_LEVEL := tce_top_eco1
ECO_SOURCE_DIR := build/$(ECO_LEVEL)/src

# The two-lane derivative of release 1.2 has two levels of its own, built
# from a patched copy of the RTL with the lane count given as a define
LANES2_LEVELS := tce_tile_lanes2 tce_top_lanes2
LANES2_SOURCE_DIR := build/lanes2/src

# The derivative's 1.1 GHz speed grade of release 1.3 has two levels of its
# own, built from the derivative's copy with the grade's patches applied, and
# constraint files of its own
GRADE_LEVELS := tce_tile_lanes2_1100 tce_top_lanes2_1100
GRADE_SOURCE_DIR := build/lanes2_1100/src
GRADE_LEVEL := $(filter $(GRADE_LEVELS),$(LEVEL))

# The derivative's power recovery of release 1.4 has two levels of its own,
# built from the derivative's copy with the recovery's patches applied, on
# the derivative's constraints, outline and pins
LP_SOURCE_DIR := build/lanes2_lp/src

# Release 1.5 builds the recovery's top again with spare cells, on the
# recovery's sources and tile, and makes a change of the configuration
# packet on that base's routed database in metal only, from a patched copy
SPARES_LEVEL := tce_top_lanes2_lp_spares
ECO2_LEVEL := tce_top_lanes2_lp_eco2
ECO2_SOURCE_DIR := build/$(ECO2_LEVEL)/src
LP_LEVELS := tce_tile_lanes2_lp tce_top_lanes2_lp $(SPARES_LEVEL) $(ECO2_LEVEL)
LP_LEVEL := $(filter $(LP_LEVELS),$(LEVEL))
ECO2_ACTIVE := $(filter $(ECO2_LEVEL),$(LEVEL))
LANES2_LEVEL := $(filter $(LANES2_LEVELS) $(GRADE_LEVELS) $(LP_LEVELS),$(LEVEL))
VARIANT_SOURCE_DIR := $(if $(GRADE_LEVEL),$(GRADE_SOURCE_DIR),$(if $(ECO2_ACTIVE),$(ECO2_SOURCE_DIR),$(if $(LP_LEVEL),$(LP_SOURCE_DIR),$(LANES2_SOURCE_DIR))))
BASE_LEVEL := $(if $(filter $(ECO_LEVEL),$(LEVEL)),tce_top,$(if $(LANES2_LEVEL),$(firstword $(subst _lanes2, ,$(LEVEL))),$(LEVEL)))

RTL_DIR ?= $(if $(filter $(ECO_LEVEL),$(LEVEL)),$(ECO_SOURCE_DIR)/rtl,$(if $(LANES2_LEVEL),$(VARIANT_SOURCE_DIR)/rtl,rtl))
RTL_DEFINES ?= $(if $(LANES2_LEVEL),TCE_LANES=2)
BUILD_DIR ?= build/$(LEVEL)
SDC_FILE ?= constraints/$(if $(GRADE_LEVEL),$(LEVEL),$(BASE_LEVEL)).sdc
export LEVEL NUM_THREADS RTL_DIR RTL_DEFINES BUILD_DIR SDC_FILE
export TOP := $(BASE_LEVEL)
SCAN_OUT_PORT := scan_out
SCAN_ENABLE_PORT := scan_en

include flow/platform.mk
include tools/tools.mk

# Level settings: macros, black boxes and the level's own stage scripts
# The top takes the tile's abstract and timing views, which make views
# LEVEL=tce_tile writes, and the SRAM, and builds neither in synthesis.
TILE_LEVEL := $(if $(GRADE_LEVEL),tce_tile_lanes2_1100,$(if $(LP_LEVEL),tce_tile_lanes2_lp,$(if $(LANES2_LEVEL),tce_tile_lanes2,tce_tile)))
TILE_VIEWS_DIR := build/$(TILE_LEVEL)/views
ifeq ($(BASE_LEVEL),tce_top)
MACRO_LEFS := $(TILE_VIEWS_DIR)/tce_tile.lef $(SRAM_LEF)
MACRO_LIBS_SS := $(TILE_VIEWS_DIR)/tce_tile_ss.lib $(SRAM_LIB)
MACRO_LIBS_FF := $(TILE_VIEWS_DIR)/tce_tile_ff.lib $(SRAM_LIB)
MACRO_LIBS_TT := $(TILE_VIEWS_DIR)/tce_tile_tt.lib $(SRAM_LIB)
SYNTH_BLACKBOXES := tce_tile
SYNTH_KEEP_MODULES := tce_stream_writer tce_feeder tce_fifo tce_collector tce_stream_reader tce_reset_sync \
  tce_reset_stage tce_row_hop
SYNTH_MACRO_LIBS := $(SRAM_LIB)
OWN_STAGE_SCRIPTS := floorplan pdn global_place scan_stitch cts cts_repair global_route detail_route eco final
# The final GDS takes in the routed tile's layout. The kit has no layout of
# the SRAM, which stays an empty cell.
MACRO_GDS := build/$(TILE_LEVEL)/final.gds
GDS_ALLOW_EMPTY := fakeram_256x128
EARLY_STAGE := synth
EARLY_INPUT := $(BUILD_DIR)/synth.v
endif
MACRO_LEFS ?=
MACRO_LIBS_SS ?=
MACRO_LIBS_FF ?=
MACRO_LIBS_TT ?=
MACRO_GDS ?=
GDS_ALLOW_EMPTY ?=
SYNTH_BLACKBOXES ?=
SYNTH_KEEP_MODULES ?=
SYNTH_MACRO_LIBS ?=
OWN_STAGE_SCRIPTS ?=
EARLY_STAGE ?= detail_place
EARLY_INPUT ?= $(BUILD_DIR)/detail_place.def
export MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_MACRO_LIBS
export MACRO_GDS GDS_ALLOW_EMPTY

# Script of a stage: flow/top_STAGE.tcl where the level has its own
base_stage_script = $(if $(filter $(1),$(OWN_STAGE_SCRIPTS)),flow/top_$(1).tcl,flow/$(1).tcl)
# The power recovery's ECO stage runs the level's own, then downsizes. The
# spare cells' base adds its spares in global placement, and the metal-only
# change has an ECO stage of its own.
lp_stage_script = $(if $(ECO2_ACTIVE),flow/eco_spares.tcl,flow/eco_power.tcl)
stage_script = $(if $(and $(filter $(SPARES_LEVEL),$(LEVEL)),$(filter global_place,$(1))),flow/top_spares.tcl,$\
  $(if $(and $(LP_LEVEL),$(filter eco,$(1))),$(lp_stage_script),$(call base_stage_script,$(1))))

.PHONY: all synth floorplan place route check equivalence ci-flow early-def early image record-picture views clean-level FORCE
.DELETE_ON_ERROR:

all: place

# Stages in order, each with the one before it
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch repair detail_place \
  cts cts_repair global_route detail_route eco final
previous_floorplan := synth
previous_pdn := floorplan
previous_scan_swap := pdn
previous_global_place := scan_swap
previous_scan_stitch := global_place
previous_repair := scan_stitch
previous_detail_place := repair
previous_cts := detail_place
previous_cts_repair := cts
previous_global_route := cts_repair
previous_detail_route := global_route
previous_eco := detail_route
previous_final := eco

output_synth := $(BUILD_DIR)/synth.v
$(foreach stage,$(LAYOUT_STAGES),$(eval output_$(stage) := $(BUILD_DIR)/$(stage).odb))

# Level targets
synth: $(output_synth)
floorplan: $(output_scan_swap)
place: $(output_detail_place) image
	@cat $(BUILD_DIR)/reports/detail_place.summary.txt
route: $(output_final)
	@cat $(BUILD_DIR)/reports/final.scenes.txt
	@if [ -f $(BUILD_DIR)/reports/final.clocks.txt ]; then cat $(BUILD_DIR)/reports/final.clocks.txt; fi
$(LAYOUT_STAGES): %: $(BUILD_DIR)/%.odb

# Inputs that make a stage run again when their content changes
# The RTL files are those that the last synthesis read, the top and the headers.
SYNTH_INPUTS = tools/synth.tcl $(SDC_FILE) flow/platform.mk $(RTL_DIR)/$(TOP).v $(wildcard $(RTL_DIR)/*.vh) \
  $(SYNTH_MACRO_LIBS) $$(cat $(BUILD_DIR)/synth.sources 2>/dev/null)
SYNTH_WORDS = $(TOOL_VERSIONS) $(TOP) $(LIBS_SS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(SYNTH_KEEP_MODULES) $(RTL_DEFINES)
LAYOUT_INPUTS = flow/common.tcl flow/$(TOP).tcl $(SDC_FILE) flow/platform.mk $(FLOW_HOOK_FILES) $(MACRO_LEFS) $(MACRO_LIBS_SS)
LAYOUT_WORDS = $(TOOL_VERSIONS) $(TOP) $(LIBS_SS) $(LAYOUT_DONT_USE) $(SCAN_MAP)

$(BUILD_DIR)/keys/synth.key: FORCE
	@STAMP_WORDS='$(SYNTH_WORDS)' flow/stamp.sh $@ $(SYNTH_INPUTS)

# Synthesis
$(output_synth): $(BUILD_DIR)/keys/synth.key
	@echo "== synth $(LEVEL)"
	@mkdir -p $(BUILD_DIR)/logs
	@start=$$(date +%s); \
	$(synth_cmd); \
	echo "synth took $$(($$(date +%s) - start)) s"
	@STAMP_WORDS='$(SYNTH_WORDS)' flow/stamp.sh $< $(SYNTH_INPUTS)
	@touch $@

# Layout stages, each keyed on the content of the one before
define layout_stage
$(BUILD_DIR)/keys/$(1).key: FORCE | $(output_$(previous_$(1))) $(MACRO_LEFS) $(MACRO_LIBS_SS)
	@STAMP_WORDS='$$(LAYOUT_WORDS)' flow/stamp.sh $$@ $$(LAYOUT_INPUTS) $(call stage_script,$(1)) $(output_$(previous_$(1)))

$(output_$(1)): $(BUILD_DIR)/keys/$(1).key | $(output_$(previous_$(1)))
	@echo "== $(1) $(LEVEL)"
	@mkdir -p $(BUILD_DIR)/logs
	@start=$$$$(date +%s); \
	$$(call layout_cmd,$(1)); \
	echo "$(1) took $$$$(($$$$(date +%s) - start)) s"
endef
LEVEL_STAGES := $(if $(filter $(ECO_LEVEL) $(ECO2_LEVEL),$(LEVEL)),eco final,$(LAYOUT_STAGES))
$(foreach stage,$(LEVEL_STAGES),$(eval $(call layout_stage,$(stage))))

# The stages behind the clock tree also read the scene set-up, the
# extraction rules and the cells' layouts
TREE_STAGES := cts_repair global_route detail_route eco final
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(foreach stage,$(TREE_STAGES),$(eval $(BUILD_DIR)/keys/$(stage).key: private LAYOUT_INPUTS += flow/scenes.tcl $(RCX_RULES)))

# The top's tree stages run the tile's scripts and report its clock pins
# after them, and its final stage also reads the tile's layout.
ifeq ($(BASE_LEVEL),tce_top)
$(foreach stage,cts $(TREE_STAGES),$(eval $(BUILD_DIR)/keys/$(stage).key: private LAYOUT_INPUTS += \
  flow/top_clocks.tcl $(filter-out flow/cts.tcl,flow/$(stage).tcl)))
$(BUILD_DIR)/keys/final.key: private LAYOUT_INPUTS += $(MACRO_GDS)
endif

# ECO margins and edits, none by default
# The margins are in ps for setup and hold and in percent of the limit for
# slew and capacitance. Give them in the environment: the top keeps them from
# every recipe but its own eco stage, and the tile's make under the top's
# starts without them, so the tile's layout and views don't change. On make's
# command line they would reach the tile's make too.
ECO_VARIABLES := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_CHANGES
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 0
ECO_CAP_MARGIN ?= 0
ECO_CHANGES ?=
-include eco/eco1/eco1.mk variants/lanes2/lanes2.mk variants/lanes2_1100/lanes2_1100.mk variants/lanes2_lp/lanes2_lp.mk \
  eco/eco2/eco2.mk
ifeq ($(BASE_LEVEL),tce_top)
unexport $(ECO_VARIABLES)
endif
$(foreach variable,$(ECO_VARIABLES),$(eval $(output_eco): private export $(variable) := $($(variable))))
$(BUILD_DIR)/keys/eco.key: private LAYOUT_WORDS += eco $(foreach variable,$(ECO_VARIABLES),$(variable)=$($(variable)))
$(BUILD_DIR)/keys/eco.key: private LAYOUT_INPUTS += $(ECO_CHANGES)

# Picture of the placed level
image: $(BUILD_DIR)/detail_place.png
$(BUILD_DIR)/detail_place.png: $(output_detail_place)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/detail_place.def IMAGE_FILE=$@ \
	  openroad -exit -no_splash flow/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1

# Small picture of the placed or, with RECORD_STAGE=final, the routed level
# for the run records
RECORD_PICTURE_RESOLUTION ?= 0.25
RECORD_STAGE ?= detail_place
record_picture_name = $(if $(filter final,$(RECORD_STAGE)),routed,placed)
record-picture: $(output_$(RECORD_STAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/$(RECORD_STAGE).def IMAGE_FILE=runs/$(LEVEL)_$(record_picture_name).png \
	  $(if $(filter final,$(RECORD_STAGE)),IMAGE_HIDE_SUPPLY=1) \
	  IMAGE_RESOLUTION=$(RECORD_PICTURE_RESOLUTION) openroad -exit -no_splash flow/image.tcl > $(BUILD_DIR)/logs/record_picture.log 2>&1

# Abstract and timing views of the level, one corner a session, typical too
# The views' SDC leaves out set_driving_cell, whose slow-library driver the
# model would count into every arc. The views' key holds their source stage,
# so views from another stage are written again.
VIEW_SOURCE ?= detail_place
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_SDC := $(VIEWS_DIR)/$(TOP).views.sdc
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_DIR)/$(TOP)_tt.lib
export VIEWS_DIR VIEW_SOURCE
views: $(VIEW_FILES)
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(VIEWS_DIR)
	grep -v "^ *set_driving_cell" $< > $@
$(VIEWS_DIR)/views.key: FORCE | $(output_$(VIEW_SOURCE)) $(VIEW_SDC)
	@STAMP_WORDS='$(TOOL_VERSIONS) $(VIEW_SOURCE) $(LIBS_SS)' flow/stamp.sh $@ \
	  $(output_$(VIEW_SOURCE)) $(VIEW_SDC) flow/views.tcl flow/common.tcl $(FLOW_HOOKS) $(RCX_RULES)
$(VIEW_FILES) &: $(VIEWS_DIR)/views.key | $(output_$(VIEW_SOURCE)) $(VIEW_SDC)
	@echo "== views $(LEVEL) from $(VIEW_SOURCE)"
	@SDC_FILE=$(VIEW_SDC) FLOW_CORNER=SS $(call layout_cmd,views,views_ss)
	@SDC_FILE=$(VIEW_SDC) FLOW_CORNER=FF $(call layout_cmd,views,views_ff)
	@SDC_FILE=$(VIEW_SDC) FLOW_CORNER=TT $(call layout_cmd,views,views_tt)
	@ls $(VIEW_FILES)

# Hand-off of a routed level: views, netlists, parasitics, constraints and layout
# The level has one SPEF, because every extraction of the flow reads the one
# model of RCX_RULES and the corners differ only in their libraries. The
# constraints of each mode are written as plain SDC and must give the final
# stage's worst slacks within 1 ps. The views must be the routed ones.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
export HANDOFF_DIR
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(VIEW_SOURCE),final)
$(error make handoff takes the routed views: give VIEW_SOURCE=final)
endif
endif
# The shift-mode timing models give the SoC's test timing the scan_en,
# scan_in and scan_out arcs. Each corner is written in a session of its own
# from the views' SDC, then checked in another against report_checks of the
# same layout. Setup is compared with the signed-off timing, and clock to
# output with the timing that the model holds, which leaves out the derates.
# The gap between the model and the signed-off clock to output is printed.
# Every check prints its comparison before the recipe fails.
shift_view = SDC_FILE=$(VIEW_SDC) FLOW_CORNER=$(1) SHIFT_LIB=$(HANDOFF_DIR)/$(TOP)_shift_$(2).lib
.PHONY: handoff
handoff: $(output_final) $(VIEW_FILES) $(VIEW_SDC)
	@echo "== hand-off $(LEVEL)"
	@$(call layout_cmd,handoff)
	@$(call layout_cmd,handoff_sdc)
	@$(call layout_cmd,handoff_sdc_check)
	@grep -E "^(scene|func|shift|all)" $(BUILD_DIR)/logs/handoff_sdc_check.log
	@cp $(VIEW_FILES) $(HANDOFF_DIR)/
	@cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@cp $(BUILD_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP).scan_chains.txt
	@if [ -f $(BUILD_DIR)/reports/bumps.toml ]; then cp $(BUILD_DIR)/reports/bumps.toml $(HANDOFF_DIR)/$(TOP).bumps.toml; fi
	@$(call shift_view,SS,ss) $(call layout_cmd,views_shift,views_shift_ss)
	@$(call shift_view,FF,ff) $(call layout_cmd,views_shift,views_shift_ff)
	@$(call shift_view,TT,tt) $(call layout_cmd,views_shift,views_shift_tt)
	@ls -l $(HANDOFF_DIR)
	@status=0; \
	($(call shift_view,SS,ss) $(call layout_cmd,views_shift_check,views_shift_check_ss)) > /dev/null || status=1; \
	($(call shift_view,FF,ff) $(call layout_cmd,views_shift_check,views_shift_check_ff)) > /dev/null || status=1; \
	($(call shift_view,TT,tt) $(call layout_cmd,views_shift_check,views_shift_check_tt)) > /dev/null || status=1; \
	grep -h -E "^(shift|Error)" $(BUILD_DIR)/logs/views_shift_check_ss.log $(BUILD_DIR)/logs/views_shift_check_ff.log \
	  $(BUILD_DIR)/logs/views_shift_check_tt.log; \
	exit $$status

# The tile's views for the top, brought up to date from TILE_VIEW_SOURCE
# The top's later stages need the routed tile's views. Give
# TILE_VIEW_SOURCE=detail_place to place the top before the tile is routed.
TILE_VIEW_SOURCE ?= final
# The tile's make runs without the top's exported settings, which would
# otherwise stand in for its own.
LEVEL_VARIABLES := BUILD_DIR RTL_DIR RTL_DEFINES SDC_FILE VIEWS_DIR VIEW_SOURCE HANDOFF_DIR MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF \
  MACRO_LIBS_TT SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_MACRO_LIBS MACRO_GDS GDS_ALLOW_EMPTY $(ECO_VARIABLES)
ifneq ($(BASE_LEVEL),tce_tile)
.PHONY: tile-views
tile-views:
	@env $(foreach variable,$(LEVEL_VARIABLES),-u $(variable)) \
	  $(MAKE) --no-print-directory LEVEL=$(TILE_LEVEL) VIEW_SOURCE=$(TILE_VIEW_SOURCE) views
$(TILE_VIEWS_DIR)/%: tile-views ;
endif

# Flow check for CI, through global placement, then the equivalence of its netlist
ci-flow: $(output_global_place)
	@echo "== ci checks $(LEVEL)"
	@$(call layout_cmd,ci_checks)
	@cat $(BUILD_DIR)/reports/ci_checks.txt
	@$(MAKE) --no-print-directory equivalence

# Equivalence of the stitched layout and the RTL
equivalence: $(output_scan_stitch)
	@echo "== equivalence $(LEVEL)"
	@$(call layout_cmd,eq_netlist)
	$(equivalence_cmd)

# DEF of the placed level for the early sign-off run
early-def: $(output_detail_place)
	@echo "$(BUILD_DIR)/detail_place.def"

# The top is judged on its synthesized netlist, the tile on its placed DEF
early: $(output_$(EARLY_STAGE))
	signoff run -j $(NUM_THREADS) signoff/$(LEVEL).toml --early $(EARLY_INPUT)

clean-level:
	rm -rf $(BUILD_DIR)

# Placed checks against the floorplan and scan plan, at either level
CHECK_STAGE ?= $(if $(filter $(ECO_LEVEL) $(ECO2_LEVEL),$(LEVEL)),final,detail_place)
check: $(output_$(CHECK_STAGE))
	@CHECK_DB=$(output_$(CHECK_STAGE)) $(call layout_cmd,check_placed)
	@grep -E "^(pass|FAIL|n/a|  |all)" $(BUILD_DIR)/logs/check_placed.log

# Routed checks of a level, the top's across the hierarchy too
BLOCK_CELL_RECORDS := $(if $(filter tce_top,$(BASE_LEVEL)),tce_tile build/$(TILE_LEVEL)/reports/routed_cells.txt)
.PHONY: check-routed
check-routed: $(output_final)
	@BLOCK_CELL_RECORDS='$(BLOCK_CELL_RECORDS)' $(call layout_cmd,check_routed)
	@grep -E "^(pass|FAIL|  |all)" $(BUILD_DIR)/logs/check_routed.log

# Testbench runs
-include tb/bench.mk tools/bench.mk tools/xcheck.mk tools/scan.mk tools/mutants.mk

# Unit tests of the RTL against the reference model, one line each
UNIT_TESTS := $(sort $(notdir $(patsubst %/files.f,%,$(wildcard tests/unit/*/files.f))))
unit_command = $(if $(wildcard tests/unit/$(1)/run.sh),tests/unit/$(1)/run.sh,tests/unit/run_top_test.sh $(1))

# Every tile-to-tile net on one track across its channel, on the top's layout
ALIGN_STAGE ?= detail_place
.PHONY: pin-alignment
pin-alignment: $(BUILD_DIR)/$(ALIGN_STAGE).odb
	@ALIGN_DEF=$(BUILD_DIR)/$(ALIGN_STAGE).def openroad -exit -no_splash flow/pin_alignment.tcl \
	  > $(BUILD_DIR)/logs/pin_alignment.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|found|u_tile|pin alignment|[0-9]+ nets)" $(BUILD_DIR)/logs/pin_alignment.log | head -n 40; \
	  exit $$status

include flow/flat_timing.mk
include flow/grid_early.mk
include flow/model_compare.mk

# Latest arrival of the top's signals at the tiles' pins, for the tiles' budgets
ARRIVAL_STAGE ?= final
ARRIVAL_PINS ?= rst_n
# With ARRIVAL_BUDGET_PS the latest arrival after the tile's registers must
# stay within it, with the tile's mean clock arrival at SS from its sign-off.
ARRIVAL_BUDGET_PS ?=
ARRIVAL_TILE_SIGNOFF ?=
ARRIVAL_TILE_LATENCY_PS = $(if $(ARRIVAL_BUDGET_PS),$(shell python3 -c 'import json, sys; \
  print(1000 * json.load(open(sys.argv[1]))["figures"]["clock_arrival_clk_func_SS_ns"])' $(ARRIVAL_TILE_SIGNOFF)/report.json))
.PHONY: tile-pin-arrivals
tile-pin-arrivals: $(BUILD_DIR)/$(ARRIVAL_STAGE).odb
	@if [ -n "$(ARRIVAL_BUDGET_PS)" ] && [ -z "$(ARRIVAL_TILE_LATENCY_PS)" ]; then \
	  echo "arrival FAIL: no mean clock arrival in $(ARRIVAL_TILE_SIGNOFF)/report.json"; exit 1; fi
	@ARRIVAL_STAGE=$(ARRIVAL_STAGE) ARRIVAL_PINS='$(ARRIVAL_PINS)' ARRIVAL_BUDGET_PS=$(ARRIVAL_BUDGET_PS) \
	  ARRIVAL_TILE_LATENCY_PS=$(ARRIVAL_TILE_LATENCY_PS) $(call layout_cmd,tile_pin_arrivals,tile_pin_arrivals_$(ARRIVAL_STAGE)) \
	  || { grep "^arrival" $(BUILD_DIR)/logs/tile_pin_arrivals_$(ARRIVAL_STAGE).log; exit 1; }
	@grep "^arrival" $(BUILD_DIR)/logs/tile_pin_arrivals_$(ARRIVAL_STAGE).log

# The tile's rst_n budget, read from its constraints where it is set: the
# variable rst_n_input_max, or else the maximum input delay on rst_n
.PHONY: rst-n-budget
rst-n-budget:
	@awk '$$1 == "set" && $$2 == "rst_n_input_max" && $$3 ~ /^[0-9.]+$$/ { print $$3; found = 1; exit } \
	  /^set_input_delay/ && / -max [0-9.]+ / && /get_ports rst_n\]/ { \
	    for (i = 1; i < NF; i++) if ($$i == "-max") { print $$(i + 1); found = 1; exit } } \
	  END { exit !found }' $(SDC_FILE) || { echo "rst-n-budget FAIL: no rst_n budget in $(SDC_FILE)" >&2; exit 1; }

# Worst setup slack by path class of a saved stage, for trials and run records
CLASS_STAGE ?= detail_place
.PHONY: path-classes
path-classes: $(BUILD_DIR)/$(CLASS_STAGE).odb
	@CLASS_STAGE=$(CLASS_STAGE) $(call layout_cmd,path_classes,path_classes_$(CLASS_STAGE))
	@grep -E "^(classes|class)" $(BUILD_DIR)/logs/path_classes_$(CLASS_STAGE).log

.PHONY: unit ci signoff
unit:
	@mkdir -p build/unit
	@passed=0; failed=0; \
	$(foreach test,$(UNIT_TESTS), \
	  if $(call unit_command,$(test)) > build/unit/$(test).log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $(test): $$(grep -h 'passed,' build/unit/$(test).log | tail -n 1)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $(test)"; tail -n 5 build/unit/$(test).log; \
	  fi;) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Everything that CI runs, with a closing count of the steps
# Both scripts run make for each level in turn, so they start without this
# make's level settings, which would otherwise stand in for the other level's.
LEVEL_FREE := env $(foreach variable,LEVEL TOP $(LEVEL_VARIABLES),-u $(variable))
ci:
	$(LEVEL_FREE) scripts/ci.sh

# Both levels from synthesis to GDS, their sign-off and the project's own checks
signoff:
	$(LEVEL_FREE) scripts/signoff.sh

# The same from an empty build, signed off at the release bars, with both
# hand-off folders and their manifest
.PHONY: release
release:
	$(LEVEL_FREE) scripts/signoff.sh --release
