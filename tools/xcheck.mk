# Four-state reset check in the Poppy simulator

XCHECK_DIR ?= build/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_DEFINES ?=
XCHECK_RTL ?= $(sort $(wildcard $(XCHECK_RTL_DIR)/*.v)) tests/models/fakeram_256x128.v tests/models/icg_model.v

.PHONY: reset-xcheck
reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	poppy sim --timescale 1ns/1ps -I$(XCHECK_RTL_DIR) $(XCHECK_DEFINES) $(XCHECK_RTL) tb/tce_reset_xcheck_tb.sv --top tce_reset_xcheck_tb \
	  > $(XCHECK_DIR)/reset_xcheck.log 2>&1; status=$$?; tail -n 4 $(XCHECK_DIR)/reset_xcheck.log; \
	  test $$status -eq 0 && tail -n 1 $(XCHECK_DIR)/reset_xcheck.log | grep -q "BENCH PASS"
