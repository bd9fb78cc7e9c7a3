# ============================================================================
# stitch.mk : scan chains stitched on the placed design
# ============================================================================

.PHONY: stitch

stitch: $(BUILD_DIR)/6_stitch.odb

$(STAMPS)/stitch: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_place.odb flow/stitch.tcl $(CONFIG))

$(BUILD_DIR)/6_stitch.odb: $(STAMPS)/stitch
	$(call run,6_stitch,$(OPENROAD) flow/stitch.tcl)

.PHONY: scan-shift

scan-shift: $(BUILD_DIR)/6_stitch.odb
	STITCH_ODB=$(BUILD_DIR)/6_stitch.odb tests/scan/run_shift.sh

.PHONY: scan-shift-final

# The chain lengths come from the stitch stage of the layout's own build:
# release 1.2's with LAYOUT = release_eco (flow/reset_eco.mk)
STITCH_REPORT := $(if $(filter release_eco,$(LAYOUT)),$(BASE_BUILD),$(BUILD_DIR))/reports/stitch.rpt

scan-shift-final: $(BUILD_DIR)/final.odb
	STITCH_ODB=$(BUILD_DIR)/final.odb STITCH_REPORT=$(STITCH_REPORT) SCAN_DIR=$(CURDIR)/build/scan_shift_final tests/scan/run_shift.sh
