# Scan shift simulation of a placed level in the Poppy simulator

SCAN_STAGE ?= detail_place
SCAN_CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: scan-shift
scan-shift: $(BUILD_DIR)/$(SCAN_STAGE).odb
	@mkdir -p $(BUILD_DIR)/scan
	@SCAN_STAGE=$(SCAN_STAGE) $(call layout_cmd,scan_netlist)
	@sed -E -e '/^ *TAPCELL_ASAP7_75t_/d' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BUILD_DIR)/scan/netlist.v > $(BUILD_DIR)/scan/netlist_models.v
	@lengths=$$(awk '!/^#/ {count[$$1]++} END {for (c in count) printf "+chain%s=%d ", c, count[c]}' $(BUILD_DIR)/scan_chains.txt); \
	  poppy sim --timescale 1ns/1ps -nospecify $(SCAN_CELL_MODELS) $(BUILD_DIR)/scan/netlist_models.v tb/$(LEVEL)_scan_tb.sv \
	  --top $(LEVEL)_scan_tb $$lengths > $(BUILD_DIR)/logs/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(chains|cycle 0|[0-9]+ passed|BENCH|cycle [0-9]+ chain)" $(BUILD_DIR)/logs/scan_shift.log | head -n 20; \
	  test $$status -eq 0 && tail -n 1 $(BUILD_DIR)/logs/scan_shift.log | grep -q "BENCH PASS"
