# ============================================================================
# power.mk : final power and power grid current density
# ============================================================================

# The Makefile sets POWER_DIR for the placed run only after this fragment,
# so the final run takes POWER_DIR only from the command line or environment
POWER_FINAL_DIR := $(if $(filter command line environment,$(origin POWER_DIR)),$(POWER_DIR),$(CURDIR)/build/power_final)

# Folder of the three run reports, which the views build sets to its own
POWER_REPORT_DIR ?= $(POWER_FINAL_DIR)

FINAL_ODB        ?= $(BUILD_DIR)/final.odb
FINAL_SPEF       ?= $(BUILD_DIR)/final.spef
FINAL_PARASITICS ?= spef

GRID_ODB         ?= $(FINAL_ODB)
GRID_SPEF        ?= $(FINAL_SPEF)
GRID_PARASITICS  ?= $(FINAL_PARASITICS)
GRID_ACTIVITY    ?= $(POWER_FINAL_DIR)/sustained.vcd
GRID_DIR         ?= $(CURDIR)/build/grid_current
GRID_TECH_LEF    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: power-final grid-current

# ----------------------------------------------------------------------------
# Final power
# ----------------------------------------------------------------------------

power-final: $(FINAL_ODB)
	POWER_ODB=$(FINAL_ODB) POWER_DIR=$(POWER_FINAL_DIR) POWER_REPORT_DIR=$(POWER_REPORT_DIR) \
	POWER_PARASITICS=$(FINAL_PARASITICS) POWER_SPEF=$(FINAL_SPEF) \
	flow/power/power_runs.sh

# ----------------------------------------------------------------------------
# Grid current density
# ----------------------------------------------------------------------------

grid-current: $(GRID_ODB)
	GRID_ODB=$(GRID_ODB) GRID_DIR=$(GRID_DIR) GRID_ACTIVITY=$(GRID_ACTIVITY) \
	GRID_PARASITICS=$(GRID_PARASITICS) GRID_SPEF=$(GRID_SPEF) GRID_TECH_LEF=$(GRID_TECH_LEF) \
	flow/power/grid_current.sh
