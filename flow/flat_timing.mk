# Flat timing of the engine

FLAT_TOP_SIGNOFF ?= build/signoff/top_full
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_DIR ?= build/flat

# Level, tile sign-off and expected period, from the sign-off folders
# The level is the one that the top's sign-off report names, and the tile's
# folder the one that the level's sign-off configuration reads for tce_tile.
flat_name_cmd = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"])' $(1)/report.json
flat_period_cmd = python3 -c 'import json, sys, tomllib; design = tomllib.load(open(sys.argv[1], "rb"))["design"]; \
  print("%.3f" % (1000 * next(c["period_ns"] for c in json.load(open(design))["clocks"] if c["port"] == "clk")))' \
  signoff/$(1).toml
flat_tile_cmd = python3 -c 'import os, sys, tomllib; \
  print(next(os.path.dirname(m["report"]) for m in tomllib.load(open(sys.argv[1], "rb"))["macro"] if m["name"] == "tce_tile"))' \
  signoff/$(1).toml
flat_sdc_cmd = python3 -c 'import sys, tomllib; \
  print(" ".join(next(m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2])))' \
  signoff/$(1).toml $(2)
FLAT_LEVEL ?= $(shell $(call flat_name_cmd,$(FLAT_TOP_SIGNOFF)) 2>/dev/null)
FLAT_TILE_SIGNOFF ?= $(shell $(call flat_tile_cmd,$(FLAT_LEVEL)) 2>/dev/null)
FLAT_PERIOD_PS ?= $(shell $(call flat_period_cmd,$(FLAT_LEVEL)) 2>/dev/null)

# Check that the folders belong to the level, then time each mode and corner in a session of its own
# A log is cut at 200 MB, which ends its session and fails the run, so that a
# flood of warnings cannot fill the disk. The tiles are timed on the top's
# clock, so no tile SDC is read, but the tile must be signed off at the
# level's period.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@level='$(FLAT_LEVEL)'; top_out='$(FLAT_TOP_SIGNOFF)'; tile_out='$(FLAT_TILE_SIGNOFF)'; period='$(FLAT_PERIOD_PS)'; \
	top_name=$$($(call flat_name_cmd,$$top_out) 2>/dev/null); \
	if [ -z "$$top_name" ]; then echo "flat-timing FAIL: no sign-off report in $$top_out"; exit 1; fi; \
	if [ -z "$$level" ] || [ ! -f signoff/$$level.toml ]; then \
	  echo "flat-timing FAIL: no sign-off configuration signoff/$$level.toml; give FLAT_LEVEL"; exit 1; \
	fi; \
	if [ -z "$$period" ]; then echo "flat-timing FAIL: no clk period in the design of signoff/$$level.toml"; exit 1; fi; \
	if [ "$$top_name" != "$$level" ]; then \
	  echo "flat-timing FAIL: $$top_out holds the sign-off of $$top_name, not of $$level"; exit 1; \
	fi; \
	tile_level=$$($(call flat_name_cmd,$$tile_out) 2>/dev/null); \
	if [ -z "$$tile_level" ] || [ ! -f signoff/$$tile_level.toml ]; then \
	  echo "flat-timing FAIL: no sign-off report of a tile level in $$tile_out"; exit 1; \
	fi; \
	tile_sdc=$$($(call flat_sdc_cmd,$$tile_level,func)); \
	tile_period=$$($(call flat_period_cmd,$$tile_level)); \
	level_period=$$($(call flat_period_cmd,$$level)); \
	echo "flat-timing: level $$level from $$top_out, func period $$period ps expected"; \
	echo "flat-timing: tile $$tile_level from $$tile_out, signed off with $$tile_sdc at $$tile_period ps"; \
	if [ "$$tile_period" != "$$level_period" ]; then \
	  echo "flat-timing FAIL: the tile was signed off at $$tile_period ps and $$level runs at $$level_period ps"; exit 1; \
	fi; \
	status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; log=$(FLAT_DIR)/$$mode.$$corner.log; \
	  sdc=$$($(call flat_sdc_cmd,$$level,$$mode)); \
	  if [ -z "$$sdc" ]; then echo "flat $$mode $$corner FAIL: signoff/$$level.toml names no SDC for $$mode"; status=1; continue; fi; \
	  echo "flat-timing: $$mode $$corner with $$sdc, log in $$log"; \
	  start=$$(date +%s); \
	  { SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_TILE_SIGNOFF=$$tile_out FLAT_TOP_SIGNOFF=$$top_out \
	      FLAT_SDC_FILES="$$sdc" FLAT_PERIOD_PS=$$period $(call timing_cmd,flow/flat_timing.tcl) 2>&1; echo $$? > $$log.status; } \
	    | head -c 200000000 > $$log; \
	  grep "^flat " $$log; \
	  if [ "$$(cat $$log.status)" != 0 ]; then \
	    status=1; echo "flat $$mode $$corner FAIL: the session ended with $$(cat $$log.status)"; tail -n 3 $$log; \
	  fi; \
	  echo "flat $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
