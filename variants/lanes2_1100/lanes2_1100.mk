# The derivative's 1.1 GHz speed grade of release 1.3

# The grade's sources are the derivative's copy with the grade's own RTL
# patches applied in order. Its benches run at the grade's period.
GRADE_DIR := variants/lanes2_1100
GRADE_PATCHES := $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_PERIOD_NS := 0.909

# Copy the derivative's sources and apply the grade's patches
# As for the derivative, the copy is synchronized by content.
.PHONY: lanes2_1100-source
lanes2_1100-source: lanes2-source
	@new=$(GRADE_SOURCE_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new && cp -r $(LANES2_SOURCE_DIR)/. $$new/ || exit 1; \
	for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $$new < $$patch || { echo "lanes2_1100: $$patch does not apply"; exit 1; }; \
	done; \
	mkdir -p $(GRADE_SOURCE_DIR) && rsync -rc --delete $$new/ $(GRADE_SOURCE_DIR)/ && rm -rf $$new
	@echo "lanes2_1100: $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SOURCE_DIR)"

$(GRADE_SOURCE_DIR)/%: | lanes2_1100-source ;

ifneq ($(GRADE_LEVEL),)
$(BUILD_DIR)/keys/synth.key: | lanes2_1100-source
BENCH_PERIOD_NS := $(GRADE_PERIOD_NS)
endif

