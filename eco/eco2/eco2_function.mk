# Configuration version ECO of release 1.5: sources, cases and the config check

# The ECO's sources are the power recovery's copy, with the reference model and
# the case generator beside it, and the ECO's patches applied in order: the RTL
# term first, then the unit test, the model and generator, and the engine bench.
ECO2_DIR ?= eco/eco2
ECO2_LEVEL ?= tce_top_lanes2_lp_eco2
ECO2_SOURCE_DIR ?= build/$(ECO2_LEVEL)/src
ECO2_BASE_DIR ?= $(or $(LP_SOURCE_DIR),build/lanes2_lp/src)
ECO2_PATCHES := $(sort $(wildcard $(ECO2_DIR)/*.patch))

# The config run's case files, which the patched generator writes
ECO2_CASES_DIR ?= $(ECO2_DIR)/cases

# Builds and logs of the checks
ECO2_WORK_DIR ?= build/eco2_function
ECO2_JOBS ?= 4
ECO2_PERIOD_NS ?= 1

# Copy the sources and apply the patches
# The copy is written beside the old one and synchronized by content, so files
# that the patches leave alone keep their dates.
.PHONY: eco2-source
eco2-source: lanes2_lp-source
	@new=$(ECO2_SOURCE_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new/model $$new/tests && cp -r $(ECO2_BASE_DIR)/. $$new/ \
	  && cp model/tce_model.py $$new/model/ && cp tests/make_cases.py $$new/tests/ || exit 1; \
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $$new < $$patch || { echo "eco2: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	mkdir -p $(ECO2_SOURCE_DIR) && rsync -rc --delete $$new/ $(ECO2_SOURCE_DIR)/ && rm -rf $$new
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SOURCE_DIR)"

# Any file of the copy comes from the copy step
$(ECO2_SOURCE_DIR)/%: | eco2-source ;

# Write the config run's case files with the patched generator
# Only the config run changes, so the other runs keep reading tests/cases.
.PHONY: eco2-cases
eco2-cases: eco2-source
	python3 $(ECO2_SOURCE_DIR)/tests/make_cases.py --out $(ECO2_CASES_DIR) config

# Require the case files to be those that the patched generator writes
.PHONY: eco2-cases-check
eco2-cases-check: eco2-source
	@rm -rf $(ECO2_WORK_DIR)/cases && mkdir -p $(ECO2_WORK_DIR)
	@python3 $(ECO2_SOURCE_DIR)/tests/make_cases.py --out $(ECO2_WORK_DIR)/cases config > /dev/null
	@for file in beats.hex blocks.hex segments.hex; do \
	  cmp -s $(ECO2_WORK_DIR)/cases/config/$$file $(ECO2_CASES_DIR)/config/$$file \
	    || { echo "eco2-cases-check FAIL: $(ECO2_CASES_DIR)/config/$$file is not what the patched generator writes"; exit 1; }; \
	done
	@echo "eco2-cases-check PASS: $(ECO2_CASES_DIR)/config is what the patched generator writes"

# The patched engine bench, once on the ECO's RTL and once on the recovery's
# Both take the project's SRAM and clock-gate models and the bench's probes, at two lanes.
ECO2_MODELS := tests/models/fakeram_256x128.v tests/models/icg_model.v
ECO2_BENCH := $(ECO2_SOURCE_DIR)/tb/tce_top_tb.sv $(ECO2_SOURCE_DIR)/tb/tce_read_probe.sv \
  $(ECO2_SOURCE_DIR)/tb/tce_ram_probe.sv
ECO2_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(ECO2_JOBS) -DTCE_LANES=2
eco2_rtl = $(patsubst rtl/%,$(1)/%,$(sort $(wildcard rtl/*.v rtl/*.sv)))
eco2_headers = $(patsubst rtl/%,$(1)/%,$(wildcard rtl/*.vh))

# $(1) names the build, $(2) is its RTL folder
define eco2_bench_build
$(ECO2_WORK_DIR)/$(1)/Vtce_top_tb: $(ECO2_BENCH) $(call eco2_rtl,$(2)) $(call eco2_headers,$(2)) $(ECO2_MODELS)
	@mkdir -p $$(@D)
	verilator $(ECO2_VERILATOR_FLAGS) -I$(2) --Mdir $$(@D) --top-module tce_top_tb \
	  $(call eco2_rtl,$(2)) $(ECO2_MODELS) $(ECO2_BENCH) > $$(@D)/build.log 2>&1 \
	  || { tail -n 30 $$(@D)/build.log; exit 1; }
endef
$(eval $(call eco2_bench_build,patched,$(ECO2_SOURCE_DIR)/rtl))
$(eval $(call eco2_bench_build,base,$(ECO2_BASE_DIR)/rtl))

# Run the config run on both RTLs: it must pass on the ECO's and fail on the recovery's
# A run passes as in make bench: its last line is BENCH PASS, with no failure or error.
.PHONY: eco2-config-check
eco2-config-check: eco2-cases-check $(ECO2_WORK_DIR)/patched/Vtce_top_tb $(ECO2_WORK_DIR)/base/Vtce_top_tb
	@mkdir -p $(ECO2_WORK_DIR)/logs; \
	status=0; \
	for run in patched:PASS:$(ECO2_SOURCE_DIR)/rtl base:FAIL:$(ECO2_BASE_DIR)/rtl; do \
	  build=$${run%%:*}; rest=$${run#*:}; want=$${rest%%:*}; rtl=$${rest#*:}; \
	  log=$(ECO2_WORK_DIR)/logs/config-$$build.log; \
	  $(ECO2_WORK_DIR)/$$build/Vtce_top_tb +test=config +seed=1 +period_ns=$(ECO2_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "%Warning.*readmem" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  printf "%-4s test=config,seed=1 on %s, %s (%s wanted)\n" $$verdict $$rtl "$$(grep -h 'passed,' $$log | tail -n 1)" $$want; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $$log | sed 's/^/     first failure: /'; \
	  fi; \
	  [ $$verdict = $$want ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "eco2-config-check PASS: the config run passes on the ECO's RTL and fails on the recovery's"; \
	else \
	  echo "eco2-config-check FAIL: the config run must pass on the ECO's RTL and fail on the recovery's"; \
	fi; \
	exit $$status
