# Output drain ECO of release 1.1

ECO1_DIR := eco/eco1
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_START_DIR := build/tce_top

# Copy the sources and apply the patches
# The copy is written beside the old one and synchronized by content, so
# files that the patches leave alone keep their dates.
.PHONY: eco1-source
eco1-source:
	@rm -rf $(ECO_SOURCE_DIR).new && mkdir -p $(ECO_SOURCE_DIR).new/tests
	@cp -r rtl tb $(ECO_SOURCE_DIR).new/
	@cp -r tests/unit tests/models $(ECO_SOURCE_DIR).new/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE_DIR).new < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCE_DIR) && rsync -rc --delete $(ECO_SOURCE_DIR).new/ $(ECO_SOURCE_DIR)/ && rm -rf $(ECO_SOURCE_DIR).new
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO_SOURCE_DIR)"

# Any file of the copy comes from the copy step
$(ECO_SOURCE_DIR)/%: | eco1-source ;

ifeq ($(LEVEL),$(ECO_LEVEL))

# Synthesize and simulate the patched copy
$(BUILD_DIR)/keys/synth.key: | eco1-source
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_TB_DIR := $(ECO_SOURCE_DIR)/tb
BENCH_RTL := $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(sort $(wildcard rtl/*.v rtl/*.sv))) \
  tests/models/fakeram_256x128.v tests/models/icg_model.v
BENCH_INCLUDES := -I$(ECO_SOURCE_DIR)/rtl
BENCH_HEADERS := $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(wildcard rtl/*.vh))

# Start from the routed release 1.0 top, which the frozen scripts build
# The top's make runs without this level's settings.
.PHONY: eco1-start
eco1-start:
	@env $(foreach variable,LEVEL TOP $(LEVEL_VARIABLES),-u $(variable)) \
	  $(MAKE) --no-print-directory LEVEL=tce_top detail_route
$(ECO1_START_DIR)/detail_route.odb $(ECO1_START_DIR)/detail_route.def $(ECO1_START_DIR)/synth.v \
  $(ECO1_START_DIR)/scan_chains.txt: eco1-start ;

$(output_detail_route): $(ECO1_START_DIR)/detail_route.odb $(ECO1_START_DIR)/detail_route.def $(ECO1_START_DIR)/scan_chains.txt
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@cp $(ECO1_START_DIR)/detail_route.def $(BUILD_DIR)/detail_route.def
	@cp $(ECO1_START_DIR)/scan_chains.txt $(BUILD_DIR)/start_chains.txt
	@cp $(ECO1_START_DIR)/reports/detail_route.drc.rpt $(ECO1_START_DIR)/reports/floorplan.txt \
	  $(ECO1_START_DIR)/reports/bumps.toml $(BUILD_DIR)/reports/
	@cp $(ECO1_START_DIR)/detail_route.odb $@
	@echo "eco1: start layout copied from $(ECO1_START_DIR)"

# Compare the stream reader of both netlists and write the edits
ECO1_PATCH_DATA := $(BUILD_DIR)/eco1_patch.tcl
$(ECO1_PATCH_DATA): $(output_synth) $(ECO1_START_DIR)/synth.v $(ECO1_START_DIR)/detail_route.def scripts/eco_patch.py
	@mkdir -p $(BUILD_DIR)/logs
	@python3 scripts/eco_patch.py --old $(ECO1_START_DIR)/synth.v --new $(output_synth) \
	  --module tce_stream_reader --instance u_reader --parent tce_top --layout $(ECO1_START_DIR)/detail_route.def \
	  --inverter INVx1_ASAP7_75t_R --scan-map '$(SCAN_MAP)' --out $@ > $(BUILD_DIR)/logs/eco1_patch.log \
	  || { cat $(BUILD_DIR)/logs/eco1_patch.log; exit 1; }
	@cat $(BUILD_DIR)/logs/eco1_patch.log

# The eco stage applies the edits, then repairs and routes what changed
ECO_CHANGES := flow/eco1_changes.tcl
$(BUILD_DIR)/keys/eco.key: $(ECO1_PATCH_DATA) | $(output_detail_route)
$(BUILD_DIR)/keys/eco.key: private LAYOUT_INPUTS += $(ECO1_PATCH_DATA) $(BUILD_DIR)/start_chains.txt

endif

# Pictures of the changed region, the east end zone, before and after the ECO
ECO1_PICTURE_AREA := 545 0 600.372 171.18
.PHONY: eco1-pictures
eco1-pictures:
	@for side in before:$(ECO1_START_DIR)/final.def after:build/$(ECO_LEVEL)/final.def; do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$${side#*:} IMAGE_FILE=runs/$(ECO_LEVEL)_region_$${side%%:*}.png \
	    IMAGE_HIDE_SUPPLY=1 IMAGE_RESOLUTION=0.2 IMAGE_AREA="$(ECO1_PICTURE_AREA)" \
	    openroad -exit -no_splash flow/image.tcl > build/$(ECO_LEVEL)/logs/picture_$${side%%:*}.log 2>&1 || exit 1; \
	  echo "wrote runs/$(ECO_LEVEL)_region_$${side%%:*}.png"; \
	done
