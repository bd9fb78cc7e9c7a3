# ============================================================================
# reset_eco.mk : the layout of record, release 1.2 with the reset mend
# ============================================================================

# With LAYOUT = release_eco (the default, set in the Makefile), the final
# stage reads release 1.2's routed database with the reset mend made on it
# by flow/reset_eco.tcl. Release 1.2's database is built again from the
# commit that built it (run F5): its tree goes to $(BASE_ROOT) by git
# archive, and its own Makefile builds it to GDS there, stage by stage as
# here. With LAYOUT = rtl the final stage reads this tree's own route and
# eco stages (flow/route.mk), a new layout of the RTL.

BASE_COMMIT := 3d5918df3339638f59f794713ce998a5e63d728b
BASE_ROOT   := $(abspath $(BUILD_DIR)/../base)
BASE_BUILD  := $(BASE_ROOT)/build/kokomo_spp

.PHONY: base reset-eco

base:      $(BASE_BUILD)/final.odb
reset-eco: $(BUILD_DIR)/9_reset_eco.odb

$(STAMPS)/base_tree: FORCE
	@mkdir -p $(STAMPS)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The tree is unpacked again when the commit changes; its build folder,
# with the stamps of its stages, stays.
$(BASE_ROOT)/Makefile: $(STAMPS)/base_tree
	@mkdir -p $(BASE_ROOT)
	find $(BASE_ROOT) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT)
	@touch $@

# Its own make decides what to run again; the environment of this make
# would otherwise name this tree's design and build folder.
$(BASE_BUILD)/final.odb: $(BASE_ROOT)/Makefile FORCE
	env -u DESIGN_JSON -u BUILD_DIR -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_ROOT) gds

# Its final stage writes the extraction beside the database
$(BASE_BUILD)/final.spef: $(BASE_BUILD)/final.odb ;

# The synthesized netlist of this tree's RTL is sign-off's netlist for the
# equivalence of the final database, so the stage needs it first.
$(STAMPS)/reset_eco: $(BASE_BUILD)/final.odb $(BASE_BUILD)/final.spef $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(BASE_BUILD)/final.odb $(BASE_BUILD)/final.spef flow/reset_eco.tcl flow/eco_begin.tcl flow/eco_end.tcl flow/corner_spef.tcl $(SDC) $(ROUTE_CONFIG))

$(BUILD_DIR)/9_reset_eco.odb: $(STAMPS)/reset_eco
	$(call run,9_reset_eco,RESET_ECO_INPUT_ODB=$(BASE_BUILD)/final.odb RESET_ECO_INPUT_SPEF=$(BASE_BUILD)/final.spef $(OPENROAD) flow/reset_eco.tcl)
