# ============================================================================
# pin_table.mk : pin tables of the final database
# ============================================================================

PIN_TABLE ?= $(REPORTS)/pin_table.rst

.PHONY: pin-table

pin-table: $(BUILD_DIR)/final.odb
	@mkdir -p $(dir $(PIN_TABLE))
	PIN_ODB=$(BUILD_DIR)/final.odb PIN_TABLE=$(PIN_TABLE) $(OPENROAD) flow/pin_table.tcl
