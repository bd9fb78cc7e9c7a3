# ============================================================================
# route.mk : clock tree and global routing stages
# ============================================================================

CTS_INPUT ?= $(BUILD_DIR)/6_spares.odb

.PHONY: cts groute

cts:    $(BUILD_DIR)/7_cts.odb
groute: $(BUILD_DIR)/8_groute.odb $(REPORTS)/groute.png

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAMPS)/cts: $(CTS_INPUT) FORCE
	$(call stamp,$(CTS_INPUT) flow/cts.tcl flow/clock_gate_trees.tcl flow/clock_balance.tcl $(SDC) $(CONFIG))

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

# ----------------------------------------------------------------------------
# Detailed route, final views and stream-out
# ----------------------------------------------------------------------------

ROUTE_CONFIG := flow/config_route.tcl $(CONFIG)

.PHONY: route eco final gds

route: $(BUILD_DIR)/9_route.odb
eco:   $(BUILD_DIR)/9_eco_setup.odb
final: $(BUILD_DIR)/final.odb
gds:   $(BUILD_DIR)/final.gds $(REPORTS)/final.png

$(STAMPS)/route: $(BUILD_DIR)/8_groute.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_groute.odb flow/route.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_route.odb: $(STAMPS)/route
	$(call run,9_route,$(OPENROAD) flow/route.tcl)

$(STAMPS)/extract: $(BUILD_DIR)/9_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_route.odb flow/extract.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_route.spef: $(STAMPS)/extract
	$(call run,9_extract,EXTRACT_ODB=$(BUILD_DIR)/9_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# The eco runs in stages with an extraction after each: eco_edit adds clock
# leaf and SRAM output buffers, eco_clock and eco_clock2 balance the clock
# branches, and eco repairs on the extracted result.
ECO_COMMON := flow/eco_begin.tcl flow/eco_end.tcl flow/corner_spef.tcl $(SDC) $(ROUTE_CONFIG)

$(STAMPS)/eco_edit: $(BUILD_DIR)/9_route.odb $(BUILD_DIR)/9_route.spef FORCE
	$(call stamp,$(BUILD_DIR)/9_route.odb $(BUILD_DIR)/9_route.spef flow/eco_edit.tcl $(ECO_COMMON))

$(BUILD_DIR)/9_eco_edit.odb: $(STAMPS)/eco_edit
	$(call run,9_eco_edit,$(OPENROAD) flow/eco_edit.tcl)

$(STAMPS)/eco_edit_extract: $(BUILD_DIR)/9_eco_edit.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_edit.odb flow/extract.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_eco_edit.spef: $(STAMPS)/eco_edit_extract
	$(call run,9_eco_edit_extract,EXTRACT_ODB=$(BUILD_DIR)/9_eco_edit.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# eco_clock balances the clock branches on the extracted wires of eco_edit
$(STAMPS)/eco_clock: $(BUILD_DIR)/9_eco_edit.odb $(BUILD_DIR)/9_eco_edit.spef FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_edit.odb $(BUILD_DIR)/9_eco_edit.spef flow/eco_clock.tcl flow/clock_balance.tcl $(ECO_COMMON))

$(BUILD_DIR)/9_eco_clock.odb: $(STAMPS)/eco_clock
	$(call run,9_eco_clock,$(OPENROAD) flow/eco_clock.tcl)

$(STAMPS)/eco_clock_extract: $(BUILD_DIR)/9_eco_clock.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_clock.odb flow/extract.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_eco_clock.spef: $(STAMPS)/eco_clock_extract
	$(call run,9_eco_clock_extract,EXTRACT_ODB=$(BUILD_DIR)/9_eco_clock.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# eco_clock2, the same script's second pass, corrects the first on its own
# extracted wires
$(STAMPS)/eco_clock2: $(BUILD_DIR)/9_eco_clock.odb $(BUILD_DIR)/9_eco_clock.spef FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_clock.odb $(BUILD_DIR)/9_eco_clock.spef flow/eco_clock.tcl flow/clock_balance.tcl $(ECO_COMMON))

$(BUILD_DIR)/9_eco_clock2.odb: $(STAMPS)/eco_clock2
	$(call run,9_eco_clock2,ECO_CLOCK_PASS=2 $(OPENROAD) flow/eco_clock.tcl)

$(STAMPS)/eco_clock2_extract: $(BUILD_DIR)/9_eco_clock2.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_clock2.odb flow/extract.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_eco_clock2.spef: $(STAMPS)/eco_clock2_extract
	$(call run,9_eco_clock2_extract,EXTRACT_ODB=$(BUILD_DIR)/9_eco_clock2.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(STAMPS)/eco: $(BUILD_DIR)/9_eco_clock2.odb $(BUILD_DIR)/9_eco_clock2.spef FORCE
	$(call stamp,$(BUILD_DIR)/9_eco_clock2.odb $(BUILD_DIR)/9_eco_clock2.spef flow/eco.tcl $(ECO_COMMON))

$(BUILD_DIR)/9_eco.odb: $(STAMPS)/eco
	$(call run,9_eco,$(OPENROAD) flow/eco.tcl)

# A last pass on the extracted eco result turns hold delay cells on setup
# misses into buffers where hold allows it (flow/eco_setup.tcl).
$(STAMPS)/eco_extract: $(BUILD_DIR)/9_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_eco.odb flow/extract.tcl $(ROUTE_CONFIG))

$(BUILD_DIR)/9_eco.spef: $(STAMPS)/eco_extract
	$(call run,9_eco_extract,EXTRACT_ODB=$(BUILD_DIR)/9_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(STAMPS)/eco_setup: $(BUILD_DIR)/9_eco.odb $(BUILD_DIR)/9_eco.spef FORCE
	$(call stamp,$(BUILD_DIR)/9_eco.odb $(BUILD_DIR)/9_eco.spef flow/eco_setup.tcl $(ECO_COMMON))

$(BUILD_DIR)/9_eco_setup.odb: $(STAMPS)/eco_setup
	$(call run,9_eco_setup,$(OPENROAD) flow/eco_setup.tcl)

# The final stage reads the last eco stage of this tree's layout, or
# release 1.2's database with the reset mend (flow/reset_eco.mk).
ifeq ($(LAYOUT),rtl)
FINAL_INPUT := $(BUILD_DIR)/9_eco_setup.odb
else ifeq ($(LAYOUT),release_eco)
FINAL_INPUT := $(BUILD_DIR)/9_reset_eco.odb
else
$(error LAYOUT is rtl or release_eco, not '$(LAYOUT)')
endif

$(STAMPS)/final: $(FINAL_INPUT) FORCE
	$(call stamp,$(FINAL_INPUT) flow/final.tcl flow/corner_spef.tcl $(SDC) $(ROUTE_CONFIG))

$(BUILD_DIR)/final.odb: $(STAMPS)/final
	$(call run,10_final,FINAL_INPUT_ODB=$(FINAL_INPUT) $(OPENROAD) flow/final.tcl)

# The layer file finds the LEFs relative to the DEF's folder, so it is
# written next to final.def; streamed from elsewhere the GDS would lose its
# vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE   ?= python3
SRAM_NAMES   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds)

$(STAMPS)/gds: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.def)

$(BUILD_DIR)/final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run,11_gds,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' $(KLAYOUT) -rd design_name=kokomo_spp -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# With fill in every row, the placement picture shows nothing of the routed
# design, so the routed picture is drawn from the GDS's upper metals.
$(STAMPS)/final_picture: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$(BUILD_DIR)/final.gds flow/gds_picture.py)

$(REPORTS)/final.png: $(STAMPS)/final_picture
	$(call run,final_picture,$(KLAYOUT) -rd gds_file=$(BUILD_DIR)/final.gds -rd png_file=$@ -r flow/gds_picture.py)
