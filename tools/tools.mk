# Tool command lines

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version)

# laypnr's own settings reach the flow through these hooks
# A level with hardened blocks (MACRO_GDS) takes a second file, which also
# merges the blocks' layouts into its GDS and sources the first.
# The speed grade wraps them in a file that also holds the SLVT cap: from a
# share of 30% a stage adds no SLVT cell, and over the cap of 35% it stops.
export FLOW_BASE_HOOKS = $(if $(MACRO_GDS),tools/laypnr_blocks.tcl,tools/laypnr.tcl)
# The power recovery's file also holds the cap, the kept tile outline and the
# tile's clock tree settings.
export FLOW_HOOKS = $(if $(GRADE_LEVEL),tools/laypnr_slvt.tcl,$(if $(LP_LEVEL),tools/laypnr_lp.tcl,$(FLOW_BASE_HOOKS)))
FLOW_HOOK_FILES = $(FLOW_HOOKS) $(if $(GRADE_LEVEL)$(LP_LEVEL),$(FLOW_BASE_HOOKS) flow/slvt_cap.tcl) \
  $(if $(LP_LEVEL),flow/lanes2_lp.tcl) $(if $(MACRO_GDS),tools/laypnr.tcl)
export SLVT_BAR_SHARE := 0.30
export SLVT_CAP_SHARE := 0.35

# The timing models' checks take one more hook, kept apart from the flow's so
# that the layout stages' keys do not change
export MODEL_HOOKS = tools/laypnr_models.tcl

# Synthesis, then the list of RTL files that it read
synth_cmd = $(GATESYN) --run-record $(BUILD_DIR)/synth.run.json tools/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 \
  || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
  python3 -c 'import json, sys; print("\n".join(i["path"] for i in json.load(open(sys.argv[1]))["inputs"] if i["role"] == "rtl"))' \
    $(BUILD_DIR)/synth.run.json > $(BUILD_DIR)/synth.sources; \
  grep -h "FLOW-040" $(BUILD_DIR)/logs/synth.log

# One layout stage: $(call layout_cmd,STAGE[,LOG])
# The Makefile's stage_script picks the level's own script where it has one.
layout_cmd = $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS) $(call stage_script,$(1)) > $(BUILD_DIR)/logs/$(or $(2),$(1)).log 2>&1 \
  || { tail -20 $(BUILD_DIR)/logs/$(or $(2),$(1)).log; exit 1; }

# One timing session on a script: $(call timing_cmd,SCRIPT)
timing_cmd = $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS) $(1)

# Equivalence of the stitched layout and the RTL, with scan held off
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level down.
comma := ,
space := $(subst x, ,x)
define equivalence_cmd
@$(GATESYN) ref --top $(TOP) $(foreach define,$(RTL_DEFINES),-D $(define)) $(foreach lib,$(LIBS_SS) $(SYNTH_MACRO_LIBS),--lib $(lib)) $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) \
  -I $(RTL_DIR) -y $(RTL_DIR) +libext+.v \
  --remove-port $(SCAN_OUT_PORT) -o $(BUILD_DIR)/eq/in/ref.v --findings $(BUILD_DIR)/eq/ref.findings \
  $(RTL_DIR)/$(TOP).v > $(BUILD_DIR)/logs/eq_ref.log 2>&1 || { tail $(BUILD_DIR)/logs/eq_ref.log; exit 1; }
@rm -rf $(BUILD_DIR)/eq/in/stages && cp -r $(BUILD_DIR)/synth_stages $(BUILD_DIR)/eq/in/stages
@printf '%s\n' \
  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/layout.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(LIBS_SS) $(SYNTH_MACRO_LIBS)))']" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
  "constants: {$(SCAN_ENABLE_PORT): 0}" "reset: {rst_n: 0}" "reset_cycles: 2" "hints: ['in/stages']" "budget_wall_s: 1800" "threads: $(NUM_THREADS)" \
  "report_json: report.json" > $(BUILD_DIR)/eq/job.yaml
@cd $$(realpath $(BUILD_DIR)/eq) && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1 \
  || { tail -20 ../logs/eqcheck.log; exit 1; }
@tail -3 $(BUILD_DIR)/logs/eqcheck.log
endef
