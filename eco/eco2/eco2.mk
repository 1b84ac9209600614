# Metal-only change of the configuration packet, release 1.5

ECO2_DIR := eco/eco2
ECO2_START_DIR := build/$(SPARES_LEVEL)

-include $(ECO2_DIR)/eco2_function.mk

# The spare cells' base takes its spares in global placement
ifeq ($(LEVEL),$(SPARES_LEVEL))
$(BUILD_DIR)/keys/global_place.key: private LAYOUT_INPUTS += flow/top_global_place.tcl
endif

ifeq ($(LEVEL),$(ECO2_LEVEL))

# Synthesize the patched copy, which sign-off compares with the changed layout
# The ECO stage reads only the base's database, so the netlist is ordered
# ahead of it and does not date it.
$(BUILD_DIR)/keys/synth.key: | eco2-source
$(BUILD_DIR)/keys/eco.key: | $(output_synth)

# Start from the routed base, fill included, which its own make builds
# The base's make runs without this level's settings.
.PHONY: eco2-start
eco2-start:
	@env $(foreach variable,LEVEL TOP $(LEVEL_VARIABLES),-u $(variable)) \
	  $(MAKE) --no-print-directory LEVEL=$(SPARES_LEVEL) final
$(ECO2_START_DIR)/final.odb $(ECO2_START_DIR)/final.def $(ECO2_START_DIR)/scan_chains.txt: eco2-start ;

$(output_detail_route): $(ECO2_START_DIR)/final.odb $(ECO2_START_DIR)/final.def $(ECO2_START_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@cp $(ECO2_START_DIR)/final.def $(BUILD_DIR)/detail_route.def
	@cp $(ECO2_START_DIR)/scan_chains.txt $(BUILD_DIR)/scan_chains.txt
	@cp $(ECO2_START_DIR)/reports/final.drc.rpt $(BUILD_DIR)/reports/detail_route.drc.rpt
	@cp $(ECO2_START_DIR)/reports/floorplan.txt $(ECO2_START_DIR)/reports/bumps.toml \
	  $(ECO2_START_DIR)/reports/spares.txt $(BUILD_DIR)/reports/
	@cp $(ECO2_START_DIR)/final.odb $@
	@echo "eco2: start layout copied from $(ECO2_START_DIR)"

# The ECO stage maps the change onto spares and routes only what changed
ECO_CHANGES := flow/eco2_changes.tcl

endif

# Masks of the change against the base, which may differ above the base layers only
.PHONY: eco2-masks
eco2-masks:
	$(PYTHON_EXE) scripts/gds_masks.py --base $(ECO2_START_DIR)/final.gds --eco build/$(ECO2_LEVEL)/final.gds \
	  --top tce_top --report build/$(ECO2_LEVEL)/reports/masks.txt

# Map of the spare groups on the routed level, with the spares in use
.PHONY: spare-map
spare-map: $(output_final)
	@$(call layout_cmd,spare_map)
	@grep "^spare map" $(BUILD_DIR)/logs/spare_map.log

# Pictures of the changed region, the stream writer's end, before and after the change
ECO2_PICTURE_AREA := 0 60 45 115
.PHONY: eco2-pictures
eco2-pictures:
	@for side in before:$(ECO2_START_DIR)/final.def after:build/$(ECO2_LEVEL)/final.def; do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$${side#*:} IMAGE_FILE=runs/$(ECO2_LEVEL)_region_$${side%%:*}.png \
	    IMAGE_HIDE_SUPPLY=1 IMAGE_RESOLUTION=0.1 IMAGE_AREA="$(ECO2_PICTURE_AREA)" \
	    openroad -exit -no_splash flow/image.tcl > build/$(ECO2_LEVEL)/logs/picture_$${side%%:*}.log 2>&1 || exit 1; \
	  echo "wrote runs/$(ECO2_LEVEL)_region_$${side%%:*}.png"; \
	done
