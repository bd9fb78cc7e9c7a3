# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEWS        := $(BUILD_DIR)/views
VIEWS_CHECK  := $(VIEWS)/check
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES   := func shift
VIEWS_COMMON := flow/views_corners.tcl flow/corner_spef.tcl $(CONFIG)
STA          := sta -no_init -exit

VIEW_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kokomo_spp_$(corner).lib)
VIEW_SDCS  := $(foreach mode,$(VIEW_MODES),$(VIEWS)/kokomo_spp_$(mode).sdc)
VIEW_LINKS := $(VIEWS)/kokomo_spp.gds $(VIEWS)/kokomo_spp_physical.v $(VIEWS)/kokomo_spp.spef
VIEW_FILES := $(VIEW_LINKS) $(VIEWS)/kokomo_spp.v $(VIEWS)/kokomo_spp.lef $(VIEW_LIBS) $(VIEW_SDCS)

# Committed copies, read by the chip
VIEWS_REPO := views

VIEW_RUNS  := idle half sustained
VIEW_POWER := $(foreach run,$(VIEW_RUNS),$(VIEWS)/kokomo_spp_power_$(run).rpt)

.PHONY: views views-timing views-install views-check views-fault

views: $(VIEW_FILES) $(VIEW_POWER)

# Everything but the power runs, which take ten minutes; sign-off compares
# these with the committed copies
views-timing: $(VIEW_FILES)

# The final stage writes these beside final.odb
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------

# GDS, netlist with fill and SPEF are the flow's own files, linked unchanged
$(VIEWS)/kokomo_spp.gds: | $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	ln -sfn ../final.gds $@

$(VIEWS)/kokomo_spp_physical.v: | $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS)
	ln -sfn ../final.v $@

$(VIEWS)/kokomo_spp.spef: | $(BUILD_DIR)/final.spef
	@mkdir -p $(VIEWS)
	ln -sfn ../final.spef $@

$(STAMPS)/views_netlist: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.odb flow/views_netlist.tcl $(VIEWS_COMMON))

$(VIEWS)/kokomo_spp.v: $(STAMPS)/views_netlist
	@mkdir -p $(VIEWS)
	$(call run,views_netlist,VIEWS_NETLIST=$@ $(OPENROAD) flow/views_netlist.tcl)

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

VIEW_SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(STAMPS)/views_sdc_$(mode))

# Written by OpenSTA from the final netlist (flow/views_sdc.tcl says why)
$(VIEW_SDC_STAMPS): $(STAMPS)/views_sdc_%: $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef FORCE
	$(call stamp,$(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef flow/views_sdc.tcl flow/kokomo_spp_$*.sdc flow/kokomo_spp_ports.sdc $(VIEWS_COMMON))

$(VIEW_SDCS): $(VIEWS)/kokomo_spp_%.sdc: $(STAMPS)/views_sdc_%
	@mkdir -p $(VIEWS)
	$(call run,views_sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$@ $(STA) flow/views_sdc.tcl)

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

$(STAMPS)/views_lef: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.odb flow/views_lef.tcl $(VIEWS_COMMON))

$(VIEWS)/kokomo_spp.lef: $(STAMPS)/views_lef
	@mkdir -p $(VIEWS)
	$(call run,views_lef,VIEWS_LEF=$@ $(OPENROAD) flow/views_lef.tcl)

# One session a corner: with both loaded, the fast view took the slow
# clock-to-output.
VIEW_LIB_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_lib_$(corner))

$(VIEW_LIB_STAMPS): $(STAMPS)/views_lib_%: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef FORCE
	$(call stamp,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views_liberty.tcl $(SDC) $(VIEWS_COMMON))

$(VIEW_LIBS): $(VIEWS)/kokomo_spp_%.lib: $(STAMPS)/views_lib_%
	@mkdir -p $(VIEWS)
	$(call run,views_lib_$*,VIEWS_CORNER=$* VIEWS_LIB=$@ $(OPENROAD) flow/views_liberty.tcl)

# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------

# The three bench runs on the final netlist and SPEF, written by the power
# flow into its own folder and reported here
$(STAMPS)/views_power: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef FORCE
	$(call stamp,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(wildcard flow/power/*.tcl flow/power/*.py flow/power/*.sh flow/power/*.sv) tb/kokomo_spp_tb.sv)

$(VIEW_POWER) &: $(STAMPS)/views_power
	@mkdir -p $(VIEWS)
	$(call run,views_power,POWER_ODB=$(BUILD_DIR)/final.odb POWER_DIR=$(POWER_FINAL_DIR) POWER_PARASITICS=spef \
	    POWER_SPEF=$(BUILD_DIR)/final.spef POWER_REPORT_DIR=$(VIEWS) flow/power/power_runs.sh)

views-install: $(VIEWS)/kokomo_spp.lef $(VIEW_LIBS)
	@mkdir -p $(VIEWS_REPO)
	cp $^ $(VIEWS_REPO)/

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

READBACK     := tests/views/readback.tcl
FLAT_TABLES  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/flat_$(corner).txt)
BLOCK_TABLES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/block_$(corner).txt)
FLAT_STAMPS  := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_flat_$(corner))
BLOCK_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_block_$(corner))
RTL_TOP      := rtl/kokomo_spp.sv

$(FLAT_STAMPS): $(STAMPS)/views_flat_%: $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef FORCE
	$(call stamp,$(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(READBACK) $(SDC) $(VIEWS_COMMON))

$(FLAT_TABLES): $(VIEWS_CHECK)/flat_%.txt: $(STAMPS)/views_flat_%
	@mkdir -p $(VIEWS_CHECK)
	$(call run,views_flat_$*,READBACK_STEP=flat VIEWS_CORNER=$* READBACK_OUT=$@ $(STA) $(READBACK))

$(BLOCK_STAMPS): $(STAMPS)/views_block_%: $(VIEWS)/kokomo_spp_%.lib $(VIEWS)/kokomo_spp_func.sdc FORCE
	$(call stamp,$(VIEWS)/kokomo_spp_$*.lib $(VIEWS)/kokomo_spp_func.sdc $(READBACK) tests/views/readback_top.v $(VIEWS_COMMON))

$(BLOCK_TABLES): $(VIEWS_CHECK)/block_%.txt: $(STAMPS)/views_block_%
	@mkdir -p $(VIEWS_CHECK)
	$(call run,views_block_$*,READBACK_STEP=block VIEWS_CORNER=$* VIEWS_LIB=$(VIEWS)/kokomo_spp_$*.lib VIEWS_SDC=$(VIEWS)/kokomo_spp_func.sdc READBACK_OUT=$@ $(STA) $(READBACK))

# Every corner and the pin check run, and the target fails at the end if any
# of them failed.
views-check: $(VIEWS)/kokomo_spp.lef $(FLAT_TABLES) $(BLOCK_TABLES)
	@status=0; \
	tclsh tests/views/lef_pins.tcl $(VIEWS)/kokomo_spp.lef $(RTL_TOP) | tee $(VIEWS_CHECK)/lef_pins.txt || status=1; \
	for corner in $(VIEW_CORNERS); do \
	    echo "=== $$corner"; \
	    READBACK_STEP=compare READBACK_FLAT=$(VIEWS_CHECK)/flat_$$corner.txt READBACK_BLOCK=$(VIEWS_CHECK)/block_$$corner.txt \
	        $(STA) $(READBACK) 2>&1 | tee $(VIEWS_CHECK)/compare_$$corner.txt || status=1; \
	done; \
	exit $$status

# Damaged copies of the views must fail the check
views-fault: $(VIEWS)/kokomo_spp.lef $(VIEWS)/kokomo_spp_func.sdc $(FLAT_TABLES) $(VIEW_LIBS)
	VIEWS_DIR=$(VIEWS) RTL_TOP=$(RTL_TOP) tests/views/faults.sh
