# Flat timing of the engine

FLAT_TILE_SIGNOFF ?= build/signoff/tile_full
FLAT_TOP_SIGNOFF ?= build/signoff/top_full
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_DIR ?= build/flat

# Time each mode and corner in a session of its own
# A log is cut at 200 MB, which ends its session and fails the run, so that a
# flood of warnings cannot fill the disk.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; log=$(FLAT_DIR)/$$mode.$$corner.log; \
	  echo "flat-timing: $$mode $$corner, log in $$log"; \
	  start=$$(date +%s); \
	  { SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_TILE_SIGNOFF=$(FLAT_TILE_SIGNOFF) FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
	      SDC_FILE=constraints/tce_top.sdc $(call timing_cmd,flow/flat_timing.tcl) 2>&1; echo $$? > $$log.status; } \
	    | head -c 200000000 > $$log; \
	  grep "^flat " $$log; \
	  if [ "$$(cat $$log.status)" != 0 ]; then \
	    status=1; echo "flat $$mode $$corner FAIL: the session ended with $$(cat $$log.status)"; tail -n 3 $$log; \
	  fi; \
	  echo "flat $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
