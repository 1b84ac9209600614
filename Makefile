# SUTTON-TCE implementation

LEVEL ?= tce_tile
NUM_THREADS ?= 4
RTL_DIR ?= rtl
BUILD_DIR ?= build/$(LEVEL)
SDC_FILE ?= constraints/$(LEVEL).sdc
export LEVEL NUM_THREADS RTL_DIR BUILD_DIR SDC_FILE
export TOP := $(LEVEL)
SCAN_OUT_PORT := scan_out
SCAN_ENABLE_PORT := scan_en

include flow/platform.mk
include tools/tools.mk

.PHONY: all synth floorplan place check equivalence ci-flow early-def early image clean-level FORCE
.DELETE_ON_ERROR:

all: place

# Stages in order, each with the one before it
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch repair detail_place
previous_floorplan := synth
previous_pdn := floorplan
previous_scan_swap := pdn
previous_global_place := scan_swap
previous_scan_stitch := global_place
previous_repair := scan_stitch
previous_detail_place := repair

output_synth := $(BUILD_DIR)/synth.v
$(foreach stage,$(LAYOUT_STAGES),$(eval output_$(stage) := $(BUILD_DIR)/$(stage).odb))

# Level targets
synth: $(output_synth)
floorplan: $(output_scan_swap)
place: $(output_detail_place) image
	@cat $(BUILD_DIR)/reports/detail_place.summary.txt
$(LAYOUT_STAGES): %: $(BUILD_DIR)/%.odb

# Inputs that make a stage run again when their content changes
# The RTL files are those that the last synthesis read, the top and the headers.
SYNTH_INPUTS = tools/synth.tcl $(SDC_FILE) flow/platform.mk $(RTL_DIR)/$(TOP).v $(wildcard $(RTL_DIR)/*.vh) \
  $$(cat $(BUILD_DIR)/synth.sources 2>/dev/null)
SYNTH_WORDS = $(TOOL_VERSIONS) $(TOP) $(LIBS_SS) $(SYNTH_DONT_USE)
LAYOUT_INPUTS = flow/common.tcl flow/$(LEVEL).tcl $(SDC_FILE) flow/platform.mk $(FLOW_HOOKS)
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
$(BUILD_DIR)/keys/$(1).key: FORCE | $(output_$(previous_$(1)))
	@STAMP_WORDS='$$(LAYOUT_WORDS)' flow/stamp.sh $$@ $$(LAYOUT_INPUTS) flow/$(1).tcl $(output_$(previous_$(1)))

$(output_$(1)): $(BUILD_DIR)/keys/$(1).key | $(output_$(previous_$(1)))
	@echo "== $(1) $(LEVEL)"
	@mkdir -p $(BUILD_DIR)/logs
	@start=$$$$(date +%s); \
	$$(call layout_cmd,$(1)); \
	echo "$(1) took $$$$(($$$$(date +%s) - start)) s"
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# Picture of the placed level
image: $(BUILD_DIR)/detail_place.png
$(BUILD_DIR)/detail_place.png: $(output_detail_place)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/detail_place.def IMAGE_FILE=$@ \
	  openroad -exit -no_splash flow/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1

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

early: early-def
	signoff run -j $(NUM_THREADS) signoff/$(LEVEL).toml --early $(BUILD_DIR)/detail_place.def

clean-level:
	rm -rf $(BUILD_DIR)

# Placed checks against the floorplan and scan plan
check: $(output_detail_place)
	@$(call layout_cmd,check_placed)
	@grep -E "^(pass|FAIL|  |all)" $(BUILD_DIR)/logs/check_placed.log

# Testbench runs
-include tb/bench.mk tools/bench.mk
