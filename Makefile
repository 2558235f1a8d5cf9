include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export THREADS := 4
OPENROAD ?= openroad

FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

export RESULTS_DIR := $(FLOW_DIR)
export NETLIST := $(SYNTH_NETLIST)
export FUNC_SDC := constraints/bushtit_vmc_func.sdc

.PHONY: syn floorplan place check check-floorplan check-place image equiv-syn equiv-place clean-flow FORCE

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds a hash of the
# inputs and is rewritten only when that hash differs.
define stamp
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Runs a layout script with its log, and shows the tail of the log if it fails.
define pnr
@mkdir -p $(LOG_DIR)
rm -f $@
$(PNR_RUN) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }
endef

# SYNTHESIS
SYN_INPUTS := $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/libs.tcl tools/tools.mk
$(eval $(call stamp,syn,$(SYN_INPUTS)))

syn: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/syn.hash
	$(SYNTH_RUN)

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) tools/tools.mk flow/settings.tcl flow/read_libraries.tcl flow/floorplan.tcl \
                    flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call pnr,flow/floorplan.tcl,2_floorplan)

$(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb

# PLACEMENT
PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) tools/tools.mk flow/settings.tcl flow/read_libraries.tcl \
                flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/report.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS)))

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.hash
	$(call pnr,flow/place.tcl,3_place)

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.rpt: $(FLOW_DIR)/3_place.odb

# CHECKS
check: check-floorplan check-place

check-floorplan: $(FLOW_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-place: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$< CHECK_STAGE=place $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# PICTURE
# The placer draws no picture, so OpenROAD renders the DEF without a display.
image: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOG_DIR)/$*_image.log 2>&1

# EQUIVALENCE
equiv-syn: $(SYNTH_NETLIST)
	$(EQUIV_SYNTH_RUN)

equiv-place: $(FLOW_DIR)/3_place.v
	$(EQUIV_PLACED_RUN)

clean-flow:
	rm -rf $(FLOW_DIR)/2_* $(FLOW_DIR)/3_* $(FLOW_DIR)/scan_chains.txt $(STAMP_DIR) $(LOG_DIR)
