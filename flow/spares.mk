# ============================================================================
# spares.mk : spare cell groups and their census
# ============================================================================

.PHONY: spares spare-census spare-reach spare-change

spares: $(BUILD_DIR)/6_spares.odb

$(STAMPS)/spares: $(BUILD_DIR)/6_stitch.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_stitch.odb flow/spares.tcl flow/spares.py flow/spare_dump.tcl $(CONFIG))

$(BUILD_DIR)/6_spares.odb: $(STAMPS)/spares
	$(call run,6_spares,$(OPENROAD) flow/spares.tcl)

# The final database against the one that created the spares: with LAYOUT
# = release_eco, release 1.2's spare stage (flow/reset_eco.mk)
SPARE_FINAL_DUMP := $(BUILD_DIR)/final_spares.tsv
SPARE_PLAN_DIR   := $(if $(filter release_eco,$(LAYOUT)),$(BASE_BUILD),$(BUILD_DIR))

$(STAMPS)/spare_dump: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.odb flow/spare_dump.tcl)

$(SPARE_FINAL_DUMP): $(STAMPS)/spare_dump
	$(call run,spare_dump,SPARE_ODB=$(BUILD_DIR)/final.odb SPARE_DUMP=$@ $(OPENROAD) flow/spare_dump.tcl)

spare-census: $(SPARE_FINAL_DUMP) $(SPARE_PLAN_DIR)/6_spares.odb flow/spare_used.tsv
	python3 flow/spare_census.py census $(SPARE_PLAN_DIR)/6_spares.tsv $(SPARE_FINAL_DUMP) \
	    --used flow/spare_used.tsv --start-name 6_spares.odb --final-name final.odb --out $(REPORTS)/spare_census.rpt

spare-reach: $(SPARE_FINAL_DUMP)
	python3 flow/spare_census.py reach $(SPARE_FINAL_DUMP) --final-name final.odb --out $(REPORTS)/spare_reach.rpt

# A metal-only change on the final database (specification, section 13.1):
# the edits of SPARE_CHANGE connect its spare cells, the nets on them are
# routed again, the census reads the result with the cells in use, and the
# changed database is extracted and timed.
# Sign-off of the change: signoff/kokomo_spp_metal.toml with -D
# change=$(SPARE_CHANGE).
SPARE_CHANGE     ?= spare_rehearsal
SPARE_CHANGE_DIR := $(BUILD_DIR)/$(SPARE_CHANGE)

# It reads the databases as they are and never rebuilds them.
spare-change:
	@test -f $(BUILD_DIR)/final.odb -a -f $(SPARE_PLAN_DIR)/6_spares.tsv || { echo "spare-change: no final database in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(SPARE_CHANGE_DIR)/logs
	SPARE_INPUT_ODB=$(BUILD_DIR)/final.odb SPARE_EDITS=flow/$(SPARE_CHANGE)_edits.txt \
	    SPARE_OUTPUT_ODB=$(SPARE_CHANGE_DIR)/connected.odb \
	    $(OPENROAD) flow/spare_connect.tcl > $(SPARE_CHANGE_DIR)/logs/connect.log 2>&1
	SPARE_INPUT_ODB=$(SPARE_CHANGE_DIR)/connected.odb SPARE_USED=flow/$(SPARE_CHANGE)_used.tsv \
	    SPARE_OUTPUT_ODB=$(SPARE_CHANGE_DIR)/final.odb SPARE_REPORT_DIR=$(SPARE_CHANGE_DIR)/reports \
	    $(OPENROAD) flow/spare_route.tcl > $(SPARE_CHANGE_DIR)/logs/route.log 2>&1 \
	    || { tail -30 $(SPARE_CHANGE_DIR)/logs/route.log; exit 1; }
	tail -6 $(SPARE_CHANGE_DIR)/logs/route.log
	SPARE_ODB=$(SPARE_CHANGE_DIR)/final.odb SPARE_DUMP=$(SPARE_CHANGE_DIR)/final_spares.tsv \
	    $(OPENROAD) flow/spare_dump.tcl > $(SPARE_CHANGE_DIR)/logs/dump.log 2>&1
	python3 flow/spare_census.py census $(SPARE_PLAN_DIR)/6_spares.tsv $(SPARE_CHANGE_DIR)/final_spares.tsv \
	    --used flow/$(SPARE_CHANGE)_used.tsv --start-name 6_spares.odb --final-name $(SPARE_CHANGE)/final.odb \
	    --out $(SPARE_CHANGE_DIR)/reports/spare_census.rpt
	EXTRACT_ODB=$(SPARE_CHANGE_DIR)/final.odb EXTRACT_SPEF=$(SPARE_CHANGE_DIR)/final.spef \
	    $(OPENROAD) flow/extract.tcl > $(SPARE_CHANGE_DIR)/logs/extract.log 2>&1
	SPARE_ODB=$(SPARE_CHANGE_DIR)/final.odb SPARE_SPEF=$(SPARE_CHANGE_DIR)/final.spef \
	    SPARE_USED=flow/$(SPARE_CHANGE)_used.tsv SPARE_REPORT_DIR=$(SPARE_CHANGE_DIR)/reports \
	    $(OPENROAD) flow/spare_timing.tcl > $(SPARE_CHANGE_DIR)/logs/timing.log 2>&1 \
	    || { tail -30 $(SPARE_CHANGE_DIR)/logs/timing.log; exit 1; }
	tail -40 $(SPARE_CHANGE_DIR)/logs/timing.log
