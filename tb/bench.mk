# Testbench runs in Verilator

# Keep the including Makefile's default goal
bench_default_goal := $(.DEFAULT_GOAL)

BENCH_DIR ?= build/bench
BENCH_TB_DIR ?= tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1

# List runs as TEST:SEED, which become +test=TEST +seed=SEED
BENCH_TOP_RUNS := workload:1 config:1 hold_valid:1 narrow_stall:1 alternate:1 random:1 random:2 \
                  reset_traffic:1 reset_min:1 reset_min:2 patterns:1 reset_timing:1
BENCH_TILE_RUNS := spaced:1 gaps:1 gaps:2 reset:1 reset:2

# Design sources with the project's own SRAM and clock-gate models
BENCH_MODELS ?= tests/models/fakeram_256x128.v tests/models/icg_model.v
BENCH_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv)) $(BENCH_MODELS)
BENCH_INCLUDES ?= -Irtl
BENCH_HEADERS ?= $(wildcard rtl/*.vh)

# The engine bench also takes the row-0 read probe, which looks inside the engine
BENCH_TOP_PROBES ?= $(BENCH_TB_DIR)/tce_read_probe.sv $(BENCH_TB_DIR)/tce_ram_probe.sv

# Build with unknown values left in place, so that a run can start the registers at random
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         --x-assign unique --x-initial unique -j $(BENCH_JOBS) $(BENCH_INCLUDES)

$(BENCH_DIR)/top/Vtce_top_tb: $(BENCH_TB_DIR)/tce_top_tb.sv $(BENCH_TOP_PROBES) $(BENCH_RTL) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/top
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/top --top-module tce_top_tb \
	  $(BENCH_RTL) $(BENCH_TB_DIR)/tce_top_tb.sv $(BENCH_TOP_PROBES) > $(BENCH_DIR)/top/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/top/build.log; exit 1; }

$(BENCH_DIR)/tile/Vtce_tile_tb: $(BENCH_TB_DIR)/tce_tile_tb.sv $(BENCH_RTL) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/tile
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/tile --top-module tce_tile_tb \
	  $(BENCH_RTL) $(BENCH_TB_DIR)/tce_tile_tb.sv > $(BENCH_DIR)/tile/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/tile/build.log; exit 1; }

# Run each bench once a run, print a line for each and the total
# $(1) lists bench:test:seed, $(2) is the log folder and $(3) the command, which sees bench, test and seed.
define bench_runs
	@mkdir -p $(2); \
	passed=0; failed=0; \
	for run in $(1); do \
	  bench=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; \
	  log=$(2)/$$bench-$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(3) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "%Warning.*readmem" $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-4s %-5s %-22s %6.1f s  %s\n" $$verdict $$bench "test=$$test,seed=$$seed" $$seconds \
	    "$$(grep -h -e '^FIGURE' -e 'passed,' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-top bench-tile bench-random-start bench-cases

BENCH_BINARY = $(BENCH_DIR)/$$bench/Vtce_$${bench}_tb

bench: $(BENCH_DIR)/top/Vtce_top_tb $(BENCH_DIR)/tile/Vtce_tile_tb
	$(call bench_runs,$(addprefix top:,$(BENCH_TOP_RUNS)) $(addprefix tile:,$(BENCH_TILE_RUNS)),$(BENCH_DIR)/logs,$(BENCH_BINARY))

bench-top: $(BENCH_DIR)/top/Vtce_top_tb
	$(call bench_runs,$(addprefix top:,$(BENCH_TOP_RUNS)),$(BENCH_DIR)/logs,$(BENCH_BINARY))

bench-tile: $(BENCH_DIR)/tile/Vtce_tile_tb
	$(call bench_runs,$(addprefix tile:,$(BENCH_TILE_RUNS)),$(BENCH_DIR)/logs,$(BENCH_BINARY))

# Run every run again from random register values, as the netlist runs will
bench-random-start: $(BENCH_DIR)/top/Vtce_top_tb $(BENCH_DIR)/tile/Vtce_tile_tb
	$(call bench_runs,$(addprefix top:,$(BENCH_TOP_RUNS)) $(addprefix tile:,$(BENCH_TILE_RUNS)),$(BENCH_DIR)/logs-random-start,$(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$$seed)

# Write the cases again from the reference model
bench-cases:
	python3 tests/make_cases.py

.DEFAULT_GOAL := $(bench_default_goal)
