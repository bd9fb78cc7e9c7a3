# ============================================================================
# route.mk : clock tree and global routing stages
# ============================================================================

CTS_INPUT ?= $(if $(wildcard $(BUILD_DIR)/6_stitch.odb),$(BUILD_DIR)/6_stitch.odb,$(BUILD_DIR)/5_place.odb)

.PHONY: cts groute

cts:    $(BUILD_DIR)/7_cts.odb
groute: $(BUILD_DIR)/8_groute.odb $(REPORTS)/groute.png

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAMPS)/cts: $(CTS_INPUT) FORCE
	$(call stamp,$(CTS_INPUT) flow/cts.tcl $(SDC) $(CONFIG))

# The tree and the repair run in separate sessions, because the SDC must be
# read again after the tree and a second read_sdc crashes OpenROAD.
$(BUILD_DIR)/7_cts.odb: $(STAMPS)/cts
	$(call run,7_cts_tree,CTS_STEP=tree CTS_INPUT=$(CTS_INPUT) $(OPENROAD) flow/cts.tcl)
	$(call run,7_cts_repair,CTS_STEP=repair $(OPENROAD) flow/cts.tcl)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

$(STAMPS)/groute: $(BUILD_DIR)/7_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_cts.odb flow/groute.tcl $(SDC) $(CONFIG))

$(BUILD_DIR)/8_groute.odb: $(STAMPS)/groute
	$(call run,8_groute,$(OPENROAD) flow/groute.tcl)

$(STAMPS)/groute_picture: $(BUILD_DIR)/8_groute.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_groute.odb flow/picture.py)

$(REPORTS)/groute.png: $(STAMPS)/groute_picture
	$(call run,groute_picture,$(KLAYOUT) -rd def_file=$(BUILD_DIR)/8_groute.def -rd png_file=$@ -r flow/picture.py)
