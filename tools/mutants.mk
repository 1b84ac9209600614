# Equivalence proofs of the surviving mutants

MUTANT_DIR ?= build/mut
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 1800
MUTANTS ?= hand_gate axis_shift divider_negative palette_third

# Sources, defines and constraints
# A variant's proof reads the variant's RTL_DIR and RTL_DEFINES, from its
# LEVEL or given outright, in both the reference and the mutated synthesis,
# and MUTANT_SDC names its tile's constraints. Left unset, the proof reads
# rtl/ with no define, as for release 1.0.
MUTANT_SDC ?= constraints/tce_tile.sdc
MUTANT_SOURCE = $(if $(filter-out rtl,$(RTL_DIR)), from $(RTL_DIR))$(if $(RTL_DEFINES), with $(RTL_DEFINES))

# Unit of each proof
# The fit's result bus is compared on every cycle but leaves the tile only
# at the sequencer's result load, so mutants that can disturb it between
# loads run on the tile. The palette bit never reaches a result, so the fit
# is enough for it.
mutant_unit_hand_gate := tce_tile
mutant_unit_axis_shift := tce_tile
mutant_unit_divider_negative := tce_tile
mutant_unit_palette_third := tce_endpoint_fit
mutant_unit_divider_hold := tce_endpoint_fit
mutant_unit_link_valid := tce_tile
mutant_unit_stage_gate := tce_tile

# Power-up of the registers that no reset sets, empty for the checker's own
# default. chosen_after_reset weakens the claim, and its verdict says so.
MUTANT_UNSET_REGISTERS ?=

MUTANT_UNIT = $(mutant_unit_$(MUTANT))
MUTANT_WORK = $(MUTANT_DIR)/$(MUTANT)

.PHONY: mutant-proofs mutant-proof

# Run every proof, then fail if any was not proved
mutant-proofs:
	@status=0; for mutant in $(MUTANTS); do \
	  rm -f $(MUTANT_DIR)/$$mutant/verdict.txt; \
	  $(MAKE) --no-print-directory mutant-proof MUTANT=$$mutant || status=1; \
	done; \
	echo "mutant verdicts:"; cat $(addprefix $(MUTANT_DIR)/,$(addsuffix /verdict.txt,$(MUTANTS))) 2>/dev/null; \
	exit $$status

# One proof: MUTANT names tests/mutants/MUTANT.patch
mutant-proof:
	@test -n "$(MUTANT_UNIT)" || { echo "mutant $(MUTANT): no unit set in tools/mutants.mk"; exit 1; }
	@test -f tests/mutants/$(MUTANT).patch || { echo "mutant $(MUTANT): tests/mutants/$(MUTANT).patch is missing"; exit 1; }
	@test -d $(RTL_DIR) || { echo "mutant $(MUTANT): $(RTL_DIR) is missing"; exit 1; }
	@test -f $(MUTANT_SDC) || { echo "mutant $(MUTANT): $(MUTANT_SDC) is missing"; exit 1; }
	@rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_WORK)/logs $(MUTANT_WORK)/eq/in
	@echo "mutant $(MUTANT): patching a copy of $(RTL_DIR)"
	@cp -r $(RTL_DIR) $(MUTANT_WORK)/rtl
	@patch -s -d $(MUTANT_WORK)/rtl -p1 < tests/mutants/$(MUTANT).patch

	@# Write the reference from the unchanged RTL
	@echo "mutant $(MUTANT): writing the reference of $(MUTANT_UNIT)$(MUTANT_SOURCE)"
	@$(GATESYN) ref --top $(MUTANT_UNIT) $(foreach define,$(RTL_DEFINES),-D $(define)) $(foreach lib,$(LIBS_SS),--lib $(lib)) \
	  -I $(RTL_DIR) -y $(RTL_DIR) +libext+.v -o $(MUTANT_WORK)/eq/in/ref.v --findings $(MUTANT_WORK)/eq/ref.findings \
	  $(RTL_DIR)/$(MUTANT_UNIT).v > $(MUTANT_WORK)/logs/ref.log 2>&1 || { tail $(MUTANT_WORK)/logs/ref.log; exit 1; }

	@# Synthesize the mutated copy with the project's settings
	@echo "mutant $(MUTANT): synthesizing the mutated $(MUTANT_UNIT)"
	@start=$$(date +%s); \
	TOP=$(MUTANT_UNIT) BUILD_DIR=$(MUTANT_WORK) RTL_DIR=$(MUTANT_WORK)/rtl RTL_DEFINES='$(RTL_DEFINES)' NUM_THREADS=$(MUTANT_THREADS) \
	  SDC_FILE=$(MUTANT_SDC) SYNTH_BLACKBOXES= SYNTH_KEEP_MODULES= SYNTH_MACRO_LIBS= \
	  $(GATESYN) tools/synth.tcl > $(MUTANT_WORK)/logs/synth.log 2>&1 || { tail -20 $(MUTANT_WORK)/logs/synth.log; exit 1; }; \
	grep -h "\[FLOW-040\]" $(MUTANT_WORK)/logs/synth.log; \
	echo "mutant $(MUTANT): synthesis took $$(( $$(date +%s) - start )) s"
	@cp $(MUTANT_WORK)/synth.v $(MUTANT_WORK)/eq/in/mutant.v
	@cp -r $(MUTANT_WORK)/synth_stages $(MUTANT_WORK)/eq/in/stages

	@# Write the job, with the reset and scan held off
	@printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/mutant.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(MUTANT_UNIT)" "verilog_design2_top: $(MUTANT_UNIT)" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(LIBS_SS)))']" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {$(SCAN_ENABLE_PORT): 0}" "reset: {rst_n: 0}" "reset_cycles: 2" "hints: ['in/stages']" \
	  "budget_wall_s: $(MUTANT_WALL_S)" "threads: $(MUTANT_THREADS)" \
	  $(if $(MUTANT_UNSET_REGISTERS),"unset_registers: $(MUTANT_UNSET_REGISTERS)") \
	  "report_json: report.json" "trace_vcd: difference.vcd" > $(MUTANT_WORK)/eq/job.yaml

	@# Prove, and keep one verdict line
	@echo "mutant $(MUTANT): proving against the RTL, at most $(MUTANT_WALL_S) s"
	@cd $$(realpath $(MUTANT_WORK)/eq) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	why=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' report.json 2>/dev/null); \
	case $$code in \
	  0) verdict="proved" ;; \
	  1) verdict="refuted: $$why" ;; \
	  2) verdict="undecided after $$seconds s: $$why" ;; \
	  *) verdict="error, eqcheck exit $$code: $$(tail -1 ../logs/eqcheck.log | cut -c1-200)" ;; \
	esac; \
	echo "mutant $(MUTANT) on $(MUTANT_UNIT)$(MUTANT_SOURCE)$(if $(MUTANT_UNSET_REGISTERS), with unset_registers: $(MUTANT_UNSET_REGISTERS)): $$verdict ($$seconds s)" \
	  | tee ../verdict.txt; \
	test $$code -eq 0
