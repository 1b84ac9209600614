# Power recovery of the two-lane derivative, release 1.4

# The recovery's sources are the derivative's copy with the recovery's own RTL
# patches applied in order. Its benches are the derivative's, unpatched
# beyond the derivative's bench patch, at the derivative's period.
LP_DIR := variants/lanes2_lp
LP_PATCHES := $(sort $(wildcard $(LP_DIR)/*.patch))

# Copy the derivative's sources and apply the recovery's patches
# As for the derivative, the copy is synchronized by content.
.PHONY: lanes2_lp-source
lanes2_lp-source: lanes2-source
	@new=$(LP_SOURCE_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new && cp -r $(LANES2_SOURCE_DIR)/. $$new/ || exit 1; \
	for patch in $(LP_PATCHES); do \
	  patch -s -p1 -d $$new < $$patch || { echo "lanes2_lp: $$patch does not apply"; exit 1; }; \
	done; \
	mkdir -p $(LP_SOURCE_DIR) && rsync -rc --delete $$new/ $(LP_SOURCE_DIR)/ && rm -rf $$new
	@echo "lanes2_lp: $(words $(LP_PATCHES)) patches applied in $(LP_SOURCE_DIR)"

$(LP_SOURCE_DIR)/%: | lanes2_lp-source ;

ifneq ($(LP_LEVEL),)
$(BUILD_DIR)/keys/synth.key: | lanes2_lp-source
endif

# The ECO stage runs the level's own script, then recovers power on its result
ifneq ($(LP_LEVEL),)
export ECO_BASE_SCRIPT := $(call base_stage_script,eco)
$(BUILD_DIR)/keys/eco.key: private LAYOUT_INPUTS += $(ECO_BASE_SCRIPT)
endif

# Outline and pins of a recovered level against the derivative's, and of
# release 1.5's levels against the recovery's top
# Both hand-off LEFs must agree in size and in every pin's layers and shapes.
FOOTPRINT_REFERENCE = build/$(if $(filter $(SPARES_LEVEL) $(ECO2_LEVEL),$(LEVEL)),tce_top_lanes2_lp,$(patsubst %_lp,%,$(LEVEL)))/handoff/$(TOP).lef
.PHONY: footprint
footprint:
	@test -n "$(LP_LEVEL)" || { echo "footprint FAIL: give a power recovery level"; exit 1; }
	python3 scripts/lef_pins.py $(FOOTPRINT_REFERENCE) $(BUILD_DIR)/handoff/$(TOP).lef
