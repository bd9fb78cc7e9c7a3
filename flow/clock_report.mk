# ============================================================================
# clock_report.mk : clock tree and utilization check of the routed design
# ============================================================================

CLOCK_REPORT_ODB  ?= $(BUILD_DIR)/final.odb
CLOCK_REPORT_FILE ?= $(REPORTS)/clock_report.rpt
CLOCK_PARASITICS  ?= spef

# The final stage extracts with the kit's one nominal model, so both corners
# read the same file, each with sign-off's capacitance scale.
CLOCK_REPORT_SPEF ?= $(BUILD_DIR)/final.spef
CLOCK_SPEF_ENV    := $(if $(filter spef,$(CLOCK_PARASITICS)),CLOCK_REPORT_SPEF_SLOW=$(CLOCK_REPORT_SPEF) CLOCK_REPORT_SPEF_FAST=$(CLOCK_REPORT_SPEF))

.PHONY: clock-report

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# Skew and SRAM offsets are in ns, on arrivals without the derate, and hold
# at both corners, so the slow corner binds. Maximum insertion delay is held
# at the slow corner. Utilization stays under the placer's target density of
# 60%. The outline is the floorplan's.
CLOCK_BOUNDS := \
    --bound 'unclocked==0' \
    --bound '*.other==0' \
    --bound 'clk.srams==7' \
    --bound '*.*.flop_skew<=0.50' \
    --bound '*.*.skew<=1.00' \
    --bound '*.*.sram_early>=-0.50' \
    --bound '*.*.sram_late<=0.50' \
    --bound '*.slow.max<=3.00' \
    --bound 'design_utilization_pct<=60' \
    --bound 'core_width_um==2637.12' \
    --bound 'core_height_um==1648.08' \
    --bound 'die_width_um==2677.44' \
    --bound 'die_height_um==1693.44'

# ----------------------------------------------------------------------------
# Report and check
# ----------------------------------------------------------------------------

clock-report: $(CLOCK_REPORT_ODB)
	$(call run,clock_report,$(CLOCK_SPEF_ENV) CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_FILE=$(CLOCK_REPORT_FILE) $(OPENROAD) flow/clock_report.tcl)
	python3 flow/clock_report.py $(CLOCK_REPORT_FILE) --parasitics $(CLOCK_PARASITICS) $(CLOCK_BOUNDS) | tee $(REPORTS)/clock_check.txt

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Reads any stage's database as it stands, so it has no prerequisite that
# would build one
CENSUS_ODB ?= $(BUILD_DIR)/final.odb

.PHONY: clock-cells

clock-cells:
	@test -s $(CENSUS_ODB) || { echo "no database $(CENSUS_ODB)"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	CLOCK_CELLS_ODB=$(CENSUS_ODB) CLOCK_CELLS_OUT=$(REPORTS)/clock_cells.rpt $(OPENROAD) flow/clock_cells.tcl > $(LOGS)/clock_cells.log
	HOLD_CELLS_ODB=$(CENSUS_ODB) HOLD_CELLS_OUT=$(REPORTS)/hold_cells.rpt $(OPENROAD) flow/hold_cells.tcl > $(LOGS)/hold_cells.log
	@cat $(REPORTS)/clock_cells.rpt $(REPORTS)/hold_cells.rpt

# ----------------------------------------------------------------------------
# Tree and hold cell bounds
# ----------------------------------------------------------------------------

# Release 1.2's figures (run F5: 2,146 tree cells, 78 routed hold cells) are
# the bounds of every later layout. The routed hold cells are those of the
# final database that the detailed route stage's database lacks; with
# LAYOUT = release_eco that stage is release 1.2's (flow/reset_eco.mk).
MAX_TREE_CELLS        := 2200
MAX_ROUTED_HOLD_CELLS := 100
ROUTE_ODB ?= $(if $(filter release_eco,$(LAYOUT)),$(BASE_BUILD),$(BUILD_DIR))/9_route.odb

.PHONY: cell-bounds

cell-bounds: clock-cells
	@test -s $(ROUTE_ODB) || { echo "no database $(ROUTE_ODB)"; exit 1; }
	HOLD_CELLS_ODB=$(ROUTE_ODB) HOLD_CELLS_OUT=$(REPORTS)/hold_cells_route.rpt HOLD_CELLS_NAMES=$(REPORTS)/hold_cells_route.txt \
	    $(OPENROAD) flow/hold_cells.tcl > $(LOGS)/hold_cells_route.log
	HOLD_CELLS_ODB=$(CENSUS_ODB) HOLD_CELLS_OUT=$(REPORTS)/hold_cells.rpt HOLD_CELLS_NAMES=$(REPORTS)/hold_cells_final.txt \
	    $(OPENROAD) flow/hold_cells.tcl > $(LOGS)/hold_cells_final.log
	python3 flow/cell_bounds.py $(REPORTS)/clock_cells.rpt $(REPORTS)/hold_cells_route.txt $(REPORTS)/hold_cells_final.txt \
	    --max-tree $(MAX_TREE_CELLS) --max-routed-hold $(MAX_ROUTED_HOLD_CELLS) | tee $(REPORTS)/cell_bounds.txt
