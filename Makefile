# ============================================================================
# Makefile : Kokomo-SPP flow through placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= $(CURDIR)/design.json
BUILD_DIR   ?= $(CURDIR)/build/kokomo_spp
export DESIGN_JSON BUILD_DIR

# Yosys's abc hangs under a long TMPDIR
export TMPDIR := /tmp

STAMPS  := $(BUILD_DIR)/stamps
LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

CONFIG := flow/config.tcl
# The stages read the functional SDC and the port budgets; the shift SDC is
# read only by sign-off, so it is no stage's input.
SDC    := flow/kokomo_spp_func.sdc flow/kokomo_spp_ports.sdc

OPENROAD := openroad -no_init -exit
KLAYOUT  := klayout -zz

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage runs again on new content, never on a new date.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

.PHONY: all ci signoff synth scan floorplan pdn place picture check-floorplan check-place latency early clean FORCE

all: place picture check-floorplan check-place

synth:     $(BUILD_DIR)/synth.v
scan:      $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
place:     $(BUILD_DIR)/5_place.odb
picture:   $(REPORTS)/place.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(STAMPS)/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) flow/synth.tcl flow/abc_delay.script $(CONFIG))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)

$(STAMPS)/scan: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(BUILD_DIR)/synth.v flow/scan.tcl $(CONFIG))

$(BUILD_DIR)/2_scan.odb: $(STAMPS)/scan
	$(call run,2_scan,$(OPENROAD) flow/scan.tcl)

$(STAMPS)/floorplan: $(BUILD_DIR)/2_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_scan.odb flow/floorplan.tcl flow/pins.tcl $(CONFIG))

$(BUILD_DIR)/3_floorplan.odb: $(STAMPS)/floorplan
	$(call run,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/pdn: $(BUILD_DIR)/3_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_floorplan.odb flow/pdn.tcl flow/check_rails.tcl $(CONFIG))

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/pdn
	$(call run,4_pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/place: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/pins.tcl $(SDC) $(CONFIG))

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place
	$(call run,5_place,$(OPENROAD) flow/place.tcl)

$(STAMPS)/picture: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_place.odb flow/picture.py)

$(REPORTS)/place.png: $(STAMPS)/picture
	$(call run,picture,$(KLAYOUT) -rd def_file=$(BUILD_DIR)/5_place.def -rd png_file=$@ -r flow/picture.py)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The placed design must leave no endpoint unconstrained, and every name in
# the SDC must match something.
check-place: $(BUILD_DIR)/5_place.odb
	@if [ -s $(REPORTS)/place_check_setup.rpt ]; then cat $(REPORTS)/place_check_setup.rpt; exit 1; fi
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LOGS)/5_place.log; then exit 1; fi
	@echo "check-place: constraints complete"

# Worst result latency with a tile ending in the empty slots after another
latency:
	tests/latency/run.sh

early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/kokomo_spp.toml --early $(BUILD_DIR)/5_place.odb --out build/signoff/kokomo_spp.early

# Test command of the repository, run by .ci/run
ci:
	tests/ci_checks.sh

# Layout to GDS, the whole sign-off run and the project's own checks
signoff:
	LAYOUT=$(LAYOUT) flow/signoff.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# The routed layout: release 1.2's database with the reset mend
# (release_eco, flow/reset_eco.mk) or a new layout of this tree (rtl)
LAYOUT ?= release_eco

# ----------------------------------------------------------------------------
# Later stages, one fragment each
# ----------------------------------------------------------------------------

-include flow/*.mk

# ----------------------------------------------------------------------------
# Placed-netlist power
# ----------------------------------------------------------------------------

POWER_DIR ?= $(CURDIR)/build/power_placed

.PHONY: power-placed

power-placed: $(BUILD_DIR)/5_place.odb
	PLACE_ODB=$(BUILD_DIR)/5_place.odb POWER_DIR=$(POWER_DIR) flow/power/power_placed.sh
