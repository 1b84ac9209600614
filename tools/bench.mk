# Testbench runs in Poppy

BENCH_POPPY_DIR ?= $(BENCH_DIR)/poppy
BENCH_POPPY_FLAGS ?= --threads 1

# Write the file lists from the sources and run lists of tb/bench.mk
$(BENCH_POPPY_DIR)/%.f: $(BENCH_TB_DIR)/tce_%_tb.sv $(BENCH_RTL) tb/bench.mk tools/bench.mk
	@mkdir -p $(BENCH_POPPY_DIR)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_INCLUDES) $(BENCH_RTL) $< > $@

BENCH_POPPY_COMMAND = poppy sim $(BENCH_POPPY_FLAGS) -f $(BENCH_POPPY_DIR)/$$bench.f --top tce_$${bench}_tb --seed $$seed

.PHONY: bench-poppy bench-poppy-top bench-poppy-tile bench-both

bench-poppy: $(BENCH_POPPY_DIR)/top.f $(BENCH_POPPY_DIR)/tile.f
	$(call bench_runs,$(addprefix top:,$(BENCH_TOP_RUNS)) $(addprefix tile:,$(BENCH_TILE_RUNS)),$(BENCH_POPPY_DIR)/logs,$(BENCH_POPPY_COMMAND))

bench-poppy-top: $(BENCH_POPPY_DIR)/top.f
	$(call bench_runs,$(addprefix top:,$(BENCH_TOP_RUNS)),$(BENCH_POPPY_DIR)/logs,$(BENCH_POPPY_COMMAND))

bench-poppy-tile: $(BENCH_POPPY_DIR)/tile.f
	$(call bench_runs,$(addprefix tile:,$(BENCH_TILE_RUNS)),$(BENCH_POPPY_DIR)/logs,$(BENCH_POPPY_COMMAND))

# Run every bench in both simulators
bench-both: bench bench-poppy
