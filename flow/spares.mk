# ============================================================================
# spares.mk : spare cell groups and their census
# ============================================================================

.PHONY: spares spare-census spare-reach

spares: $(BUILD_DIR)/6_spares.odb

$(STAMPS)/spares: $(BUILD_DIR)/6_stitch.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_stitch.odb flow/spares.tcl flow/spares.py flow/spare_dump.tcl $(CONFIG))

$(BUILD_DIR)/6_spares.odb: $(STAMPS)/spares
	$(call run,6_spares,$(OPENROAD) flow/spares.tcl)

# The final database against the one that created the spares
SPARE_FINAL_DUMP := $(BUILD_DIR)/final_spares.tsv

$(STAMPS)/spare_dump: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.odb flow/spare_dump.tcl)

$(SPARE_FINAL_DUMP): $(STAMPS)/spare_dump
	$(call run,spare_dump,SPARE_ODB=$(BUILD_DIR)/final.odb SPARE_DUMP=$@ $(OPENROAD) flow/spare_dump.tcl)

spare-census: $(SPARE_FINAL_DUMP) $(BUILD_DIR)/6_spares.odb flow/spare_used.tsv
	python3 flow/spare_census.py census $(BUILD_DIR)/6_spares.tsv $(SPARE_FINAL_DUMP) \
	    --used flow/spare_used.tsv --start-name 6_spares.odb --final-name final.odb --out $(REPORTS)/spare_census.rpt

spare-reach: $(SPARE_FINAL_DUMP)
	python3 flow/spare_census.py reach $(SPARE_FINAL_DUMP) --final-name final.odb --out $(REPORTS)/spare_reach.rpt
