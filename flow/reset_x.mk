# ============================================================================
# reset_x.mk : reset X simulation of the RTL and a gate-level netlist
# ============================================================================

RESET_X_NETLIST ?= $(BUILD_DIR)/final.odb
RESET_X_DIR     ?= $(CURDIR)/build/reset_x

.PHONY: reset-x reset-x-rtl reset-x-gates

reset-x: reset-x-rtl reset-x-gates

reset-x-rtl:
	RESET_X_DIR=$(RESET_X_DIR) tests/reset_x/run.sh rtl

# The netlist is not a prerequisite, so the check never starts a back-end
# run. A missing netlist fails it.
reset-x-gates:
	RESET_X_DIR=$(RESET_X_DIR) tests/reset_x/run.sh gates $(RESET_X_NETLIST)
