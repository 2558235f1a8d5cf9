include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export THREADS := 4
OPENROAD ?= openroad

FLOW_DIR := build/flow
R11_DIR := build/r11
TALL_DIR := build/tall
TALL_FLOW_DIR := $(TALL_DIR)/flow
PLAN_1.0 := flow/floorplans/1.0.plan
PLAN_T1.0 := flow/floorplans/T1.0.plan
PLAN_1.3 := flow/floorplans/1.3.plan
PLAN_1.3.1 := flow/floorplans/1.3.1.plan
PLAN_1.4 := flow/floorplans/1.4.plan
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

export RESULTS_DIR := $(FLOW_DIR)
export NETLIST := $(SYNTH_NETLIST)
export FUNC_SDC := constraints/bushtit_vmc_func.sdc

.PHONY: syn floorplan place check check-floorplan check-place image picture equiv-syn equiv-place clean-flow FORCE

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds a hash of the
# inputs and is rewritten only when that hash differs. The new hash goes to a file named for the shell's process,
# so that two make runs side by side that share a stamp do not race on it.
define stamp
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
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

# CLOCK TREE
LAYOUT_COMMON := tools/tools.mk flow/settings.tcl flow/read_corners.tcl flow/timing_report.tcl
CTS_INPUTS := $(FLOW_DIR)/3_place.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/cts.tcl
$(eval $(call stamp,cts,$(CTS_INPUTS)))

.PHONY: cts route eco final gds signoff

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.hash
	$(call pnr,flow/cts.tcl,4_cts)

# ROUTING
ROUTED_STEPS := flow/routed_setup.tcl flow/repair_on_routes.tcl flow/routed_finish.tcl
ROUTE_INPUTS := $(FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/route.tcl $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)
$(eval $(call stamp,route,$(ROUTE_INPUTS)))

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.hash
	$(call pnr,flow/route.tcl,5_route)

$(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/5_route.odb

# ECO
ECO_INPUTS := $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(FUNC_SDC) $(LAYOUT_COMMON) flow/eco.tcl \
              $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)
$(eval $(call stamp,eco,$(ECO_INPUTS)))

eco: $(FLOW_DIR)/6_eco.odb

$(FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/eco.hash
	$(call pnr,flow/eco.tcl,6_eco)

# FINAL DATABASE, PARASITICS AND TIMING BY MODE
FINAL_INPUTS := $(FLOW_DIR)/6_eco.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/final.tcl
$(eval $(call stamp,final,$(FINAL_INPUTS)))
MODES := func shift

final: $(FLOW_DIR)/final.odb $(MODES:%=$(FLOW_DIR)/final_%.rpt) $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.hash
	$(call pnr,flow/final.tcl,final)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final_%.rpt: $(FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(LAYOUT_COMMON) flow/final_timing.tcl
	@mkdir -p $(LOG_DIR)
	rm -f $@
	MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(LOG_DIR)/final_$*.log 2>&1 || { tail -n 40 $(LOG_DIR)/final_$*.log; exit 1; }

# WORST PATHS
# The worst paths of each class on the final layout, with every stage, for the run records.
.PHONY: paths
paths: $(MODES:%=$(FLOW_DIR)/paths_%.rpt)

$(FLOW_DIR)/paths_%.rpt: $(FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(LAYOUT_COMMON) flow/worst_paths.tcl
	@mkdir -p $(LOG_DIR)
	rm -f $@
	MODE=$* PATHS_FILE=$@ $(PNR_RUN) flow/worst_paths.tcl > $(LOG_DIR)/paths_$*.log 2>&1 || \
	    { tail -n 40 $(LOG_DIR)/paths_$*.log; exit 1; }

# GDS
# The standard cells come from the kit's GDS. The SRAMs have none there and stay empty cells, black boxes at sign-off.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef fakeram7_64x256.lef)

gds: $(FLOW_DIR)/final.gds

# $(call gds_run,LOG_DIR) streams the DEF of the rule's first input into its target.
gds_run = $(GDS_PYTHON) flow/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
          --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram.*' --out $@ > $(1)/final_gds.log 2>&1 || \
          { tail -n 20 $(1)/final_gds.log; exit 1; }

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(LOG_DIR)
	$(call gds_run,$(LOG_DIR))

# HAND-OFF VIEWS
# Liberty models at both corners, each written in a session of its own, and the LEF abstract, beside the GDS,
# netlist, parasitics and constraints of the final layout. The SRAMs are empty cells in the GDS, since the kit has
# only their abstracts. They are those of release 1.2 unless RELEASE names another, and each release's are timed at
# its own core period with its own settings.
RELEASE ?= 1.2
RELEASES := 1.0 1.1 1.2 T1.0 1.3 1.3.1 1.4
ifneq ($(filter-out $(RELEASES),$(RELEASE))$(words $(RELEASE)),1)
$(error RELEASE=$(RELEASE) is not a release of this block; give one of $(RELEASES))
endif

# RELEASES
# Layout folder, sign-off folder, floorplan description and layout settings of each release. Releases 1.1 and 1.2
# keep release 1.0's floorplan, and releases 1.3, 1.3.1 and 1.4 keep it with rules on their spare cells. Release
# 1.4's settings add the RVT views, so every rule that reads its layout must pass them on.
RELEASE_FLOW_1.0 := $(FLOW_DIR)
RELEASE_FLOW_1.1 := $(R11_DIR)/flow
RELEASE_FLOW_1.2 := build/r12/flow
RELEASE_FLOW_T1.0 := $(TALL_FLOW_DIR)
RELEASE_FLOW_1.3 := build/r13/flow
RELEASE_FLOW_1.3.1 := build/r131/flow
RELEASE_FLOW_1.4 := build/r14/flow
RELEASE_SIGNOFF_1.0 := bushtit_vmc
RELEASE_SIGNOFF_1.1 := bushtit_vmc-r11
RELEASE_SIGNOFF_1.2 := bushtit_vmc-r12
RELEASE_SIGNOFF_T1.0 := bushtit_vmc_tall
RELEASE_SIGNOFF_1.3 := bushtit_vmc-r13
RELEASE_SIGNOFF_1.3.1 := bushtit_vmc-r131
RELEASE_SIGNOFF_1.4 := bushtit_vmc-r14
RELEASE_PLAN_1.0 := $(PLAN_1.0)
RELEASE_PLAN_1.1 := $(PLAN_1.0)
RELEASE_PLAN_1.2 := $(PLAN_1.0)
RELEASE_PLAN_T1.0 := $(PLAN_T1.0)
RELEASE_PLAN_1.3 := $(PLAN_1.3)
RELEASE_PLAN_1.3.1 := $(PLAN_1.3.1)
RELEASE_PLAN_1.4 := $(PLAN_1.4)
RELEASE_PNR_ENV_1.2 := CORE_PERIOD_PS=833 GRADE_SETTINGS=flow/r12_settings.tcl
RELEASE_PNR_ENV_T1.0 := GRADE_SETTINGS=flow/tall_settings.tcl
RELEASE_PNR_ENV_1.3 := GRADE_SETTINGS=flow/r13_settings.tcl
RELEASE_PNR_ENV_1.3.1 := GRADE_SETTINGS=flow/r13_settings.tcl
RELEASE_PNR_ENV_1.4 := GRADE_SETTINGS=flow/r14_settings.tcl

VIEWS_FLOW := $(RELEASE_FLOW_$(RELEASE))
VIEWS_DIR := build/views_$(RELEASE)
VIEWS_PNR_ENV := $(RELEASE_PNR_ENV_$(RELEASE))
VIEW_FILES := $(VIEWS_DIR)/bushtit_vmc.gds $(VIEWS_DIR)/bushtit_vmc.v $(VIEWS_DIR)/bushtit_vmc.spef \
              $(VIEWS_DIR)/bushtit_vmc_func.sdc $(VIEWS_DIR)/bushtit_vmc_shift.sdc

.PHONY: views
views: $(VIEWS_DIR)/bushtit_vmc.lef $(VIEWS_DIR)/bushtit_vmc_slow.lib $(VIEWS_DIR)/bushtit_vmc_fast.lib $(VIEW_FILES)

# The hand-off SPEF is extracted from the final DEF as sign-off extracts it (flow/views_spef.tcl), and the models
# and hand-off SDC are timed on it.
$(VIEWS_DIR)/bushtit_vmc.spef: $(VIEWS_FLOW)/final.def flow/views_spef.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_FLOW)/logs
	$(VIEWS_PNR_ENV) VIEWS_DEF=$< VIEWS_SPEF=$@ $(OPENROAD) -no_splash -exit flow/views_spef.tcl > $(VIEWS_FLOW)/logs/views_spef.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(VIEWS_FLOW)/logs/views_spef.log; exit 1; }

$(VIEWS_DIR)/bushtit_vmc_%.lib: $(VIEWS_FLOW)/final.odb $(VIEWS_DIR)/bushtit_vmc.spef $(FUNC_SDC) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_FLOW)/logs
	$(VIEWS_PNR_ENV) RESULTS_DIR=$(VIEWS_FLOW) CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl \
	    > $(VIEWS_FLOW)/logs/views_$*.log 2>&1 || { tail -n 40 $(VIEWS_FLOW)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/bushtit_vmc.lef: $(VIEWS_DIR)/bushtit_vmc_slow.lib

$(VIEWS_DIR)/bushtit_vmc.%: $(VIEWS_FLOW)/final.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The block's SDC places the port budgets with procedures from the sign-off installation. The hand-off SDC is that of
# the timer once those have run, in plain commands, with each budget against a register's clock pin.
$(VIEWS_DIR)/bushtit_vmc_%.sdc: $(VIEWS_FLOW)/final.odb $(VIEWS_DIR)/bushtit_vmc.spef constraints/bushtit_vmc_%.sdc \
                                $(LAYOUT_COMMON) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_FLOW)/logs
	$(VIEWS_PNR_ENV) RESULTS_DIR=$(VIEWS_FLOW) MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views_sdc.tcl \
	    > $(VIEWS_FLOW)/logs/views_sdc_$*.log 2>&1 || { tail -n 40 $(VIEWS_FLOW)/logs/views_sdc_$*.log; exit 1; }

# READ-BACK OF THE VIEWS
# A chip team's reading of the views alone: the netlist, parasitics and hand-off SDC in a timer session for each mode
# and corner against the sign-off run's slack, the Liberty models in a wrapper against the flat netlist, and the LEF
# against the floorplan. It needs a finished sign-off run in SIGNOFF_DIR.
STA ?= sta
SIGNOFF_DIR ?= build/signoff/$(RELEASE_SIGNOFF_$(RELEASE))
VIEWS_CHECK_DIR := $(VIEWS_DIR)_check
VIEWS_CASES := $(VIEWS_CHECK_DIR)/cases
VIEWS_ENV = STA='$(STA)' $(VIEWS_PNR_ENV)
VIEWS_CHECK = $(OWN_PYTHON) scripts/views_check.py --flow $(VIEWS_FLOW) --signoff $(SIGNOFF_DIR) \
              --floorplan $(RELEASE_PLAN_$(RELEASE))

.PHONY: views-check views-check-fail
# Releases 1.2, 1.3, 1.3.1 and 1.4 are drop-ins, so their LEF must also equal release 1.0's in outline, pins and
# layers.
REFERENCE_LEF := $(if $(filter 1.2 1.3 1.3.1 1.4,$(RELEASE)),build/views_1.0/bushtit_vmc.lef)
VIEWS_CHECK += $(if $(REFERENCE_LEF),--reference-lef $(REFERENCE_LEF))

views-check: views $(MODES:%=$(VIEWS_FLOW)/final_%.rpt)
	$(if $(REFERENCE_LEF),$(MAKE) --no-print-directory $(REFERENCE_LEF) RELEASE=1.0)
	$(VIEWS_ENV) $(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR)

# Each copy links to the views but one file: the first has the raster output budget raised from 650 to 800 ps,
# the second no fast Liberty model, the drop-ins' third a LEF one row taller than release 1.0's, the derivative's
# fourth a LEF with in_prim[0] moved off every edge, and for releases 1.3, 1.3.1 and 1.4 a netlist with a register's
# clock pin on a spare tie net. The views are then checked against the other outline's pin plan. The LEF cases stop after
# the LEF.
comma := ,
OTHER_PLAN := $(if $(filter T1.0,$(RELEASE)),$(PLAN_1.0),$(PLAN_T1.0))
OTHER_PLAN_FAILURE := $(if $(filter T1.0,$(RELEASE)),on edge north$(comma) planned west,on edge west$(comma) planned north)

views-check-fail: views
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)/budget $(VIEWS_CASES)/missing
	for file in $(VIEWS_DIR)/*; do \
	    ln -s "$$(realpath $$file)" $(VIEWS_CASES)/budget/ && ln -s "$$(realpath $$file)" $(VIEWS_CASES)/missing/; done
	rm $(VIEWS_CASES)/budget/bushtit_vmc_func.sdc $(VIEWS_CASES)/missing/bushtit_vmc_fast.lib
	sed -f tests/cases/raster_budget.sed $(VIEWS_DIR)/bushtit_vmc_func.sdc > $(VIEWS_CASES)/budget/bushtit_vmc_func.sdc
	$(VIEWS_ENV) scripts/expect_fail.sh "FAIL func SS setup" $(VIEWS_CHECK) --views $(VIEWS_CASES)/budget \
	    --work $(VIEWS_CASES)/budget_check
	$(VIEWS_ENV) scripts/expect_fail.sh "view missing or empty" $(VIEWS_CHECK) --views $(VIEWS_CASES)/missing \
	    --work $(VIEWS_CASES)/missing_check
ifneq ($(REFERENCE_LEF),)
	$(MAKE) --no-print-directory $(REFERENCE_LEF) RELEASE=1.0
	mkdir -p $(VIEWS_CASES)/outline
	for file in $(VIEWS_DIR)/*; do ln -s "$$(realpath $$file)" $(VIEWS_CASES)/outline/; done
	rm $(VIEWS_CASES)/outline/bushtit_vmc.lef
	sed -f tests/cases/lef_outline.sed $(VIEWS_DIR)/bushtit_vmc.lef > $(VIEWS_CASES)/outline/bushtit_vmc.lef
	$(VIEWS_ENV) scripts/expect_fail.sh "reference 203.472 x 136.35 um" $(VIEWS_CHECK) --views $(VIEWS_CASES)/outline \
	    --work $(VIEWS_CASES)/outline_check
endif
ifeq ($(RELEASE),T1.0)
	mkdir -p $(VIEWS_CASES)/intake
	for file in $(VIEWS_DIR)/*; do ln -s "$$(realpath $$file)" $(VIEWS_CASES)/intake/; done
	rm $(VIEWS_CASES)/intake/bushtit_vmc.lef
	sed -f tests/cases/intake_pin_inward.sed $(VIEWS_DIR)/bushtit_vmc.lef > $(VIEWS_CASES)/intake/bushtit_vmc.lef
	$(VIEWS_ENV) scripts/expect_fail.sh "pin in_prim[0] on edge None, planned north" $(VIEWS_CHECK) --lef-only \
	    --views $(VIEWS_CASES)/intake --work $(VIEWS_CASES)/intake_check
endif
ifneq ($(filter 1.3 1.3.1 1.4,$(RELEASE)),)
	$(MAKE) --no-print-directory views-check-unclocked-fail
endif
	$(VIEWS_ENV) scripts/expect_fail.sh "pin in_prim[0] $(OTHER_PLAN_FAILURE)" $(VIEWS_CHECK) --floorplan $(OTHER_PLAN) \
	    --lef-only --views $(VIEWS_DIR) --work $(VIEWS_CASES)/plan_check

# The spare flops' clock pins are expected on their tie nets, and a register's is not.
.PHONY: views-check-unclocked-fail
views-check-unclocked-fail:
	rm -rf $(VIEWS_CASES)/unclocked $(VIEWS_CASES)/unclocked_check
	mkdir -p $(VIEWS_CASES)/unclocked
	for file in $(VIEWS_DIR)/*; do ln -s "$$(realpath $$file)" $(VIEWS_CASES)/unclocked/; done
	rm $(VIEWS_CASES)/unclocked/bushtit_vmc.v
	$(OWN_PYTHON) tests/cases/flop_clock_tied.py --netlist $(VIEWS_DIR)/bushtit_vmc.v \
	    --out $(VIEWS_CASES)/unclocked/bushtit_vmc.v
	$(VIEWS_ENV) scripts/expect_fail.sh "unclocked register/latch pins (u_regs.addr" $(VIEWS_CHECK) \
	    --views $(VIEWS_CASES)/unclocked --work $(VIEWS_CASES)/unclocked_check

# An unknown release stops make before any rule runs.
.PHONY: release-unknown-fail
release-unknown-fail:
	scripts/expect_fail.sh "RELEASE=9.9 is not a release of this block" $(MAKE) --no-print-directory views RELEASE=9.9

# SIGN-OFF
# Releases 1.0, 1.1, 1.2, T1.0, 1.3 and 1.3.1 are judged in turn, each by its own configuration and the project's
# checks.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. A release run takes SIGNOFF_FLAGS=--release,
# which fails on any open item and compares the figures with that record. The two go in runs of their own.
SIGNOFF_FLAGS ?=

.PHONY: signoff-r11 r11-own-checks
signoff: final
	signoff run signoff/bushtit_vmc.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) signoff-r11
	$(MAKE) signoff-r12
	$(MAKE) signoff-tall
	$(MAKE) signoff-r13
	$(MAKE) signoff-r131
	$(MAKE) signoff-r14

signoff-r11: r11-final
	signoff run signoff/bushtit_vmc_r11.toml $(SIGNOFF_FLAGS)
	$(MAKE) r11-own-checks

# The project's checks on release 1.1, from the patched copy's description and the ECO layout.
r11-own-checks:
	$(MAKE) own-checks OWN_DESIGN=$(R11_DIR)/design.json OWN_DIR=$(R11_DIR)/own OWN_STAGE=final \
	    OWN_NETLIST=$(R11_FLOW_DIR)/final.v OWN_DEF=$(R11_FLOW_DIR)/final.def OWN_SPEF=$(R11_FLOW_DIR)/final.spef \
	    OWN_TREE_DEF=$(R11_FLOW_DIR)/final.def OWN_TREE_SPEF=$(R11_FLOW_DIR)/final.spef \
	    OWN_CHAINS=$(R11_FLOW_DIR)/scan_chains.txt

# SIZE BY UNIT
# Synthesis with the top's units kept apart gives cells by unit; the final netlist gives what the layout adds.
SYNTH_UNITS := vmc_intake vmc_store vmc_viewfifo vmc_sched vmc_lane vmc_setup vmc_clip_out vmc_rast_out \
               vmc_vstate vmc_regs vmc_ahb
SIZE_GROUPS := --group "lane=vmc_lane" --group "setup=vmc_setup" \
               --group "intake, store and FIFOs=vmc_intake,vmc_store,vmc_viewfifo" --group "scheduler=vmc_sched" \
               --group "clip and raster outputs=vmc_clip_out,vmc_rast_out" \
               --group "bridge, registers and view state=vmc_ahb,vmc_regs,vmc_vstate"

.PHONY: size
size: $(SYNTH_UNITS_NETLIST) $(SYNTH_NETLIST) $(FLOW_DIR)/final.v
	python3 scripts/size_budget.py --units $(SYNTH_UNITS_NETLIST) --flat $(SYNTH_NETLIST) --final $(FLOW_DIR)/final.v \
	    $(SIZE_GROUPS) --work build/size

$(SYNTH_UNITS_NETLIST): $(SYN_INPUTS)
	$(SYNTH_UNITS_RUN)

# CHECKS
# The floorplan check reads the release's floorplan description in flow/floorplans.
FLOORPLAN_CHECK := $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
TALL_CASES := $(TALL_DIR)/cases

.PHONY: tall-check-floorplan tall-check-place tall-check-floorplan-fail
check: check-floorplan check-place

check-floorplan: $(FLOW_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.0) $(FLOORPLAN_CHECK)

check-place: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$< CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.0) $(FLOORPLAN_CHECK)

tall-check-floorplan: $(TALL_FLOW_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_T1.0) $(FLOORPLAN_CHECK)

tall-check-place: $(TALL_FLOW_DIR)/3_place.def
	CHECK_DEF=$< CHECK_STAGE=place CHECK_PLAN=$(PLAN_T1.0) $(FLOORPLAN_CHECK)

# Releases 1.3 and 1.3.1 keep release 1.0's rules and add those of their spare cells, which exist from the
# placement on. The starting utilization comes from the floorplan DEF. Release 1.3.1 is a change in metal on release
# 1.3's final layout, so its floorplan and placement are release 1.3's.
R13_CHECK_DIR ?= build/r13/flow
R131_CHECK_DIR ?= build/r131/flow

.PHONY: r13-check-floorplan r13-check-place r13-check-final r13-check-place-fail
.PHONY: r131-check-floorplan r131-check-place r131-check-final r131-check-final-fail

r13-check-floorplan: $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.3) $(FLOORPLAN_CHECK)

r13-check-place: $(R13_CHECK_DIR)/3_place.def $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.3) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

r13-check-final: $(R13_CHECK_DIR)/final.def $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=final CHECK_PLAN=$(PLAN_1.3) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

r131-check-floorplan: $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.3.1) $(FLOORPLAN_CHECK)

r131-check-place: $(R13_CHECK_DIR)/3_place.def $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.3.1) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

r131-check-final: $(R131_CHECK_DIR)/final.def $(R13_CHECK_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=final CHECK_PLAN=$(PLAN_1.3.1) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

# One spare cluster taken out of the DEF, with its tie nets, leaves the sites that only it reached. Release 1.3.1's
# change uses no cell of spare_24.
r13-check-place-fail: $(R13_CHECK_DIR)/3_place.def
	@mkdir -p build/r13/cases
	$(OWN_PYTHON) tests/cases/spare_cluster_removed.py --def $< --cluster spare_24 \
	    --out build/r13/cases/spare_cluster_removed.def
	CHECK_DEF=build/r13/cases/spare_cluster_removed.def CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.3) \
	    scripts/expect_fail.sh "FAIL  spare-reach" $(FLOORPLAN_CHECK)

r131-check-final-fail: $(R131_CHECK_DIR)/final.def
	@mkdir -p build/r131/cases
	$(OWN_PYTHON) tests/cases/spare_cluster_removed.py --def $< --cluster spare_24 \
	    --out build/r131/cases/spare_cluster_removed.def
	CHECK_DEF=build/r131/cases/spare_cluster_removed.def CHECK_STAGE=final CHECK_PLAN=$(PLAN_1.3.1) \
	    scripts/expect_fail.sh "FAIL  spare-reach" $(FLOORPLAN_CHECK)

# Release 1.4 is laid out again on release 1.3's floorplan and spare rules, and may hold RVT cells beside LVT and SLVT,
# so its checks read the RVT LEF through its settings. Its spares stay LVT and unconnected.
R14_CHECK_DIR ?= build/r14/flow
R14_CHECK_ENV := $(RELEASE_PNR_ENV_1.4)

.PHONY: r14-check-floorplan r14-check-place r14-check-final r14-check-place-fail

r14-check-floorplan: $(R14_CHECK_DIR)/2_1_floorplan.def
	$(R14_CHECK_ENV) CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.4) $(FLOORPLAN_CHECK)

r14-check-place: $(R14_CHECK_DIR)/3_place.def $(R14_CHECK_DIR)/2_1_floorplan.def
	$(R14_CHECK_ENV) CHECK_DEF=$< CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.4) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

r14-check-final: $(R14_CHECK_DIR)/final.def $(R14_CHECK_DIR)/2_1_floorplan.def
	$(R14_CHECK_ENV) CHECK_DEF=$< CHECK_STAGE=final CHECK_PLAN=$(PLAN_1.4) CHECK_START_DEF=$(word 2,$^) $(FLOORPLAN_CHECK)

r14-check-place-fail: $(R14_CHECK_DIR)/3_place.def
	@mkdir -p build/r14/cases
	$(OWN_PYTHON) tests/cases/spare_cluster_removed.py --def $< --cluster spare_24 \
	    --out build/r14/cases/spare_cluster_removed.def
	$(R14_CHECK_ENV) CHECK_DEF=build/r14/cases/spare_cluster_removed.def CHECK_STAGE=place CHECK_PLAN=$(PLAN_1.4) \
	    scripts/expect_fail.sh "FAIL  spare-reach" $(FLOORPLAN_CHECK)

# The derivative's floorplan against release 1.0's description, with the view FIFO macro moved out of the stacked
# column to the south-west corner, and with an intake pin moved onto a supply strap at the north edge.
tall-check-floorplan-fail: $(TALL_FLOW_DIR)/2_1_floorplan.def
	@mkdir -p $(TALL_CASES)
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.0) scripts/expect_fail.sh "FAIL  macro-order" \
	    $(FLOORPLAN_CHECK)
	sed -f tests/cases/stack_split.sed $< > $(TALL_CASES)/stack_split.def
	CHECK_DEF=$(TALL_CASES)/stack_split.def CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_T1.0) scripts/expect_fail.sh \
	    "FAIL  macro-stack    column 5 holds fakeram7_256x32, planned fakeram7_256x32/fakeram7_256x32" $(FLOORPLAN_CHECK)
	$(OWN_PYTHON) tests/cases/pin_on_strap.py --def $< --out $(TALL_CASES)/pin_on_strap.def
	CHECK_DEF=$(TALL_CASES)/pin_on_strap.def CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_T1.0) scripts/expect_fail.sh \
	    "FAIL  pin-straps     1 of" $(FLOORPLAN_CHECK)

# PICTURE
# The placer draws no picture, so OpenROAD renders the DEF without a display.
image: $(FLOW_DIR)/3_place.png

# The README's picture of the final layout, 560 pixels wide.
picture: $(FLOW_DIR)/final.png
	convert $< -resize 560x -strip runs/img/final.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOG_DIR)/$*_image.log 2>&1

# EQUIVALENCE
equiv-syn: $(SYNTH_NETLIST)
	$(EQUIV_SYNTH_RUN)

equiv-place: $(FLOW_DIR)/3_place.v
	$(EQUIV_PLACED_RUN)

clean-flow:
	rm -rf $(FLOW_DIR)/2_* $(FLOW_DIR)/3_* $(FLOW_DIR)/scan_chains.txt $(STAMP_DIR) $(LOG_DIR)
	rm -rf $(FLOW_DIR)/4_* $(FLOW_DIR)/5_* $(FLOW_DIR)/6_* $(FLOW_DIR)/final*

# PLACEMENT CHECKS FOR CI
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
check-place-ci: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

# The same check on a constraint file with one line that matches nothing must fail.
check-place-ci-fails: $(FLOW_DIR)/3_place.def
	@mkdir -p build/selftest
	cat $(FUNC_SDC) tests/cases/unmatched_constraint.sdc > build/selftest/unmatched.sdc
	! CHECK_DEF=$< CHECK_SDC=build/selftest/unmatched.sdc $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

# Release 1.3's placement, whose spare flops have no clock. A register with its clock pin on a spare tie net must
# fail.
.PHONY: r13-check-place-ci r13-check-place-ci-fail
r13-check-place-ci: $(R13_CHECK_DIR)/3_place.def
	CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

r13-check-place-ci-fail: $(R13_CHECK_DIR)/3_place.def
	@mkdir -p build/r13/cases
	$(OWN_PYTHON) tests/cases/flop_clock_tied.py --def $< --out build/r13/cases/flop_clock_tied_place.def
	CHECK_DEF=build/r13/cases/flop_clock_tied_place.def CHECK_SDC=$(FUNC_SDC) scripts/expect_fail.sh \
	    "unclocked register/latch pins. u_regs.addr" $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

# Release 1.4's placement, read with its RVT views, and the same fault of a register's clock pin on a spare tie net.
.PHONY: r14-check-place-ci r14-check-place-ci-fail
r14-check-place-ci: $(R14_CHECK_DIR)/3_place.def
	$(R14_CHECK_ENV) CHECK_DEF=$< CHECK_SDC=$(FUNC_SDC) $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

r14-check-place-ci-fail: $(R14_CHECK_DIR)/3_place.def
	@mkdir -p build/r14/cases
	$(OWN_PYTHON) tests/cases/flop_clock_tied.py --def $< --out build/r14/cases/flop_clock_tied_place.def
	$(R14_CHECK_ENV) CHECK_DEF=build/r14/cases/flop_clock_tied_place.def CHECK_SDC=$(FUNC_SDC) scripts/expect_fail.sh \
	    "unclocked register/latch pins. u_regs.addr" $(OPENROAD) -no_splash -exit scripts/check_place_ci.tcl

# BENCH RUNS OUTSIDE SIGN-OFF
# The sign-off runs of the bench start from X with synchronizers of nominal delay. These runs start the design from
# random values, or let each synchronizer add an edge at random, and print the edges on which each domain entered
# and left reset. With --windows every window must be seen at both of its ends over the runs of the target.
BENCH_DIR := build/bench
BENCH_ENV = SIM_CMD='$(SIM_RUN)' SIM_TOP_FLAGS='$(SIM_TOP_FLAGS)'

.PHONY: sim-random-start sim-random-start-fail sim-sync-jitter sim-reset-traffic sim-phases sim-phases-fail \
        sim-wdata-gate-fail

# The two reset ports rise apart in either order, and together.
RESET_ORDERS := fab_first core_first together

sim-random-start:
	$(BENCH_ENV) $(OWN_PYTHON) scripts/bench_runs.py --options '$(SIM_RANDOM_START_FLAGS)' --seeds 1 2 3 4 21 \
	    $(foreach order,$(RESET_ORDERS),--run '+test=workload +reset_order=$(order)' \
	                                    --run '+test=reset +reset_order=$(order)') \
	    --work $(BENCH_DIR)/random_start

# With the assertions as they were, which did not wait for the reset, seed 21 fires both on the first edge.
sim-random-start-fail:
	$(BENCH_ENV) scripts/expect_fail.sh "FAIL +test=workload seed 21" $(OWN_PYTHON) scripts/bench_runs.py \
	    --options '$(SIM_RANDOM_START_FLAGS)' --seeds 21 --run +test=workload \
	    --patch tests/cases/assertions_before_reset.patch --work $(OWN_CASES)/random_start

sim-sync-jitter:
	$(BENCH_ENV) $(OWN_PYTHON) scripts/bench_runs.py --options '$(SIM_SYNC_JITTER_FLAGS)' --seeds 1 2 3 4 \
	    --run +test=reset --run +test=ahb --windows --work $(BENCH_DIR)/sync_jitter

sim-reset-traffic:
	$(BENCH_ENV) $(OWN_PYTHON) scripts/bench_runs.py --options '$(SIM_SYNC_JITTER_FLAGS)' --seeds 1 2 3 \
	    --run +test=reset_traffic --windows --work $(BENCH_DIR)/reset_traffic

# The bridge's address phases must meet every eighth of the core cycle in each run, at 1.0 ns and at 833 ps.
sim-phases:
	$(BENCH_ENV) $(OWN_PYTHON) scripts/bench_runs.py --options '' --seeds 1 --phases --work $(BENCH_DIR)/phases \
	    $(foreach period,1.0 0.833,--run '+test=ahb +period_ns=$(period)' --run '+test=reset +period_ns=$(period)')

# With the offset of fab_clk held, the address phases meet two eighths of a 1.0 ns core cycle.
sim-phases-fail:
	$(BENCH_ENV) scripts/expect_fail.sh "eighths of the core cycle never met: 1 2 3 5 6 7" $(OWN_PYTHON) \
	    scripts/bench_runs.py --options '' --seeds 1 --phases --run '+test=ahb +fab_sweep=0' \
	    --work $(OWN_CASES)/phases

# The bridge's write-data gate held open lets the master's cleared HWDATA in on the edge after the bridge took the
# word. The cut-cycle steps of the reset run must catch it at 833 ps.
sim-wdata-gate-fail:
	$(BENCH_ENV) scripts/expect_fail.sh "after its master was reset 0.10 ns into the second data-phase cycle (cut" \
	    $(OWN_PYTHON) scripts/bench_runs.py --options '' --seeds 1 --run '+test=reset +period_ns=0.833' \
	    --patch tests/cases/wdata_gate_open.patch --work $(OWN_CASES)/wdata_gate

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# OWN CHECKS
# Targets that the sign-off command does not judge. Each check prints a few lines and keeps them in
# build/own/CHECK/result.txt. The layout checks read the final database once it exists, the earlier stages
# before that, and say which one they read.
OWN_DIR := build/own
OWN_PYTHON ?= python3
OWN_CHECKS := scan reset-x power gating isolation clock-tree

OWN_STAGE ?= $(if $(wildcard $(FLOW_DIR)/final.def),final,3_place)
OWN_NETLIST ?= $(FLOW_DIR)/$(OWN_STAGE).v
OWN_DEF ?= $(FLOW_DIR)/$(OWN_STAGE).def
OWN_SPEF ?= $(if $(filter final,$(OWN_STAGE)),$(FLOW_DIR)/final.spef)
OWN_TREE_STAGE ?= $(if $(wildcard $(FLOW_DIR)/final.def),final,4_cts)
OWN_TREE_DEF ?= $(FLOW_DIR)/$(OWN_TREE_STAGE).def
OWN_TREE_SPEF ?= $(if $(filter final,$(OWN_TREE_STAGE)),$(FLOW_DIR)/final.spef)
OWN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
OWN_CELLS := $(OWN_DIR)/cells/asap7_cells.v

# Assumed, not characterized: mW for each instance of a macro.
OWN_MACRO_MW := fakeram_256x128=3.0 fakeram7_64x256=3.0 fakeram7_256x32=1.5

OWN_DESIGN ?= design.json
OWN_ENV = OWN_DESIGN='$(OWN_DESIGN)' SIM_CMD='$(SIM_RUN)' SIM_NETLIST_FLAGS='$(SIM_NETLIST_FLAGS)' SIM_TOP_FLAGS='$(SIM_TOP_FLAGS)' \
          SIM_SAIF_FLAGS='$(SIM_SAIF_FLAGS)' SIM_VCD_FLAGS='$(SIM_VCD_FLAGS)' OPENROAD='$(OPENROAD)'
OWN_POWER_ARGS = --cells $(OWN_CELLS) $(addprefix --macro-mw ,$(OWN_MACRO_MW)) --netlist $(OWN_NETLIST) \
                 --def $(OWN_DEF) $(if $(OWN_SPEF),--spef $(OWN_SPEF))

.PHONY: own-checks own-checks-fail $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -fail,$(addprefix own-,$(OWN_CHECKS)))

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-fail:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own-$$check-fail || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks that did not fail as expected:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

$(OWN_CELLS): scripts/cell_models.py
	$(OWN_PYTHON) scripts/cell_models.py --out $@

own-scan: $(OWN_CELLS)
	$(OWN_ENV) $(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --cells $(OWN_CELLS) \
	    --work $(OWN_DIR)/scan

own-reset-x:
	$(OWN_ENV) $(OWN_PYTHON) scripts/reset_x.py --work $(OWN_DIR)/reset_x

own-power: $(OWN_CELLS)
	$(OWN_ENV) $(OWN_PYTHON) scripts/power_runs.py $(OWN_POWER_ARGS) --limit partial=0.40 --limit idle=0.15 \
	    --work $(OWN_DIR)/power

own-gating:
	$(OWN_ENV) $(OWN_PYTHON) scripts/gating_vt.py --def $(OWN_DEF) --min-gated 0.90 --max-slvt 0.28 \
	    --work $(OWN_DIR)/gating

own-isolation:
	$(OWN_ENV) $(OWN_PYTHON) scripts/mul_idle.py --work $(OWN_DIR)/isolation

own-clock-tree:
	$(OWN_ENV) $(OWN_PYTHON) scripts/clock_tree.py --def $(OWN_TREE_DEF) $(if $(OWN_TREE_SPEF),--spef $(OWN_TREE_SPEF)) \
	    --work $(OWN_DIR)/clock_tree

# RELEASES 1.3 AND 1.3.1
# The floorplan check with the spare rules on the final layout, then every check of release 1.0 on the release's
# final files, from release 1.1's description (release 1.3.1's own for 1.3.1).
.PHONY: r13-own-checks r131-own-checks
r13-own-checks: $(R11_DIR)/design.json $(R13_CHECK_DIR)/final.def
	@failed=""; \
	$(MAKE) --no-print-directory r13-check-final || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory own-checks OWN_DESIGN=$(R11_DIR)/design.json OWN_DIR=build/r13/own OWN_STAGE=final \
	    OWN_NETLIST=$(R13_CHECK_DIR)/final.v OWN_DEF=$(R13_CHECK_DIR)/final.def OWN_SPEF=$(R13_CHECK_DIR)/final.spef \
	    OWN_TREE_DEF=$(R13_CHECK_DIR)/final.def OWN_TREE_SPEF=$(R13_CHECK_DIR)/final.spef \
	    OWN_CHAINS=$(R13_CHECK_DIR)/scan_chains.txt || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "release 1.3 checks failed:$$failed"; exit 1; fi; echo "release 1.3 checks passed"

r131-own-checks: build/r131/design.json $(R131_CHECK_DIR)/final.def
	@failed=""; \
	$(MAKE) --no-print-directory r131-check-final || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory own-checks OWN_DESIGN=build/r131/design.json OWN_DIR=build/r131/own OWN_STAGE=final \
	    OWN_NETLIST=$(R131_CHECK_DIR)/final.v OWN_DEF=$(R131_CHECK_DIR)/final.def \
	    OWN_SPEF=$(R131_CHECK_DIR)/final.spef OWN_TREE_DEF=$(R131_CHECK_DIR)/final.def \
	    OWN_TREE_SPEF=$(R131_CHECK_DIR)/final.spef OWN_CHAINS=$(R131_CHECK_DIR)/scan_chains.txt || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "release 1.3.1 checks failed:$$failed"; exit 1; fi; echo "release 1.3.1 checks passed"

# RELEASE 1.4
# The same, with release 1.4's settings in the environment, so that every check reads the RVT LEF and Liberty.
.PHONY: r14-own-checks
r14-own-checks: build/r14/design.json $(R14_CHECK_DIR)/final.def
	@failed=""; \
	$(MAKE) --no-print-directory r14-check-final || failed="$$failed floorplan"; \
	$(R14_CHECK_ENV) $(MAKE) --no-print-directory own-checks OWN_DESIGN=build/r14/design.json OWN_DIR=build/r14/own \
	    OWN_STAGE=final OWN_NETLIST=$(R14_CHECK_DIR)/final.v OWN_DEF=$(R14_CHECK_DIR)/final.def \
	    OWN_SPEF=$(R14_CHECK_DIR)/final.spef OWN_TREE_DEF=$(R14_CHECK_DIR)/final.def \
	    OWN_TREE_SPEF=$(R14_CHECK_DIR)/final.spef OWN_CHAINS=$(R14_CHECK_DIR)/scan_chains.txt || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "release 1.4 checks failed:$$failed"; exit 1; fi; echo "release 1.4 checks passed"

# BAD INPUTS
# Each check must fail on a copy of its input that holds a known fault, and for that fault.
OWN_CASES := $(OWN_DIR)/cases

own-scan-fail: $(OWN_CELLS)
	@mkdir -p $(OWN_CASES)
	$(OWN_PYTHON) tests/cases/scan_rewire.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	    --out $(OWN_CASES)/scan_rewired.v
	$(OWN_ENV) scripts/expect_fail.sh "FAIL chain 3" $(OWN_PYTHON) scripts/scan_shift.py \
	    --netlist $(OWN_CASES)/scan_rewired.v --chains $(OWN_CHAINS) --cells $(OWN_CELLS) --work $(OWN_CASES)/scan
	$(OWN_ENV) scripts/expect_fail.sh "chain list missing" $(OWN_PYTHON) scripts/scan_shift.py \
	    --netlist $(OWN_NETLIST) --chains $(OWN_CASES)/no_such_chains.txt --cells $(OWN_CELLS) \
	    --work $(OWN_CASES)/scan_missing

own-reset-x-fail:
	$(OWN_ENV) scripts/expect_fail.sh "FAIL in_ready unknown" $(OWN_PYTHON) scripts/reset_x.py \
	    --patch tests/cases/intake_no_reset.patch --work $(OWN_CASES)/reset_x

# The idle run is given the workload's stimulus.
own-power-fail: $(OWN_CELLS)
	$(OWN_ENV) scripts/expect_fail.sh "FAIL idle standard-cell power" $(OWN_PYTHON) scripts/power_runs.py \
	    $(OWN_POWER_ARGS) --run workload=+test=workload --run idle=+test=workload --limit idle=0.15 \
	    --work $(OWN_CASES)/power

own-gating-fail:
	@mkdir -p $(OWN_CASES)
	sed -f tests/cases/slvt_swap.sed $(OWN_DEF) > $(OWN_CASES)/slvt_swap.def
	$(OWN_ENV) scripts/expect_fail.sh "FAIL SLVT cells" $(OWN_PYTHON) scripts/gating_vt.py \
	    --def $(OWN_CASES)/slvt_swap.def --work $(OWN_CASES)/slvt_swap
	sed -f tests/cases/gate_outputs_open.sed $(OWN_DEF) > $(OWN_CASES)/gate_outputs_open.def
	$(OWN_ENV) scripts/expect_fail.sh "FAIL flops behind clock gates" $(OWN_PYTHON) scripts/gating_vt.py \
	    --def $(OWN_CASES)/gate_outputs_open.def --work $(OWN_CASES)/gate_outputs_open

own-isolation-fail:
	$(OWN_ENV) scripts/expect_fail.sh "FAIL u_lane.g_two_paths.g_path[0].u_viewport.u_mul_cr" $(OWN_PYTHON) \
	    scripts/mul_idle.py --patch tests/cases/viewport_free_operand.patch --work $(OWN_CASES)/isolation

own-clock-tree-fail:
	@mkdir -p $(OWN_CASES)
	sed -f tests/cases/macro_clock_open.sed $(OWN_TREE_DEF) > $(OWN_CASES)/macro_clock_open.def
	$(OWN_ENV) scripts/expect_fail.sh "u_macro/clk has clocks" $(OWN_PYTHON) scripts/clock_tree.py \
	    --def $(OWN_CASES)/macro_clock_open.def $(if $(OWN_TREE_SPEF),--spef $(OWN_TREE_SPEF)) --corner slow \
	    --work $(OWN_CASES)/clock_tree

# Release 1.3's final layout with a register's clock pin moved onto a spare tie net: the spare flops are expected
# without a clock, and that register is not.
.PHONY: r13-clock-tree-fail
r13-clock-tree-fail: $(R13_CHECK_DIR)/final.def
	@mkdir -p build/r13/cases
	$(OWN_PYTHON) tests/cases/flop_clock_tied.py --def $< --out build/r13/cases/flop_clock_tied_final.def
	$(OWN_ENV) scripts/expect_fail.sh "FAIL slow: sink u_regs.addr[0]" $(OWN_PYTHON) scripts/clock_tree.py \
	    --def build/r13/cases/flop_clock_tied_final.def --spef $(R13_CHECK_DIR)/final.spef --corner slow \
	    --work build/r13/cases/clock_tree

# RVT CELLS
# Release 1.3.1's final files with 400 logic cells off the clock nets and 32 SDFHx1 flops swapped to RVT in the
# netlist, DEF and SPEF alike, and every spare cell left LVT. Every check reads them with release 1.4's settings.
RVT_BASE ?= $(R131_CHECK_DIR)
RVT_DIR := build/rvt
RVT_CASES := $(RVT_DIR)/cases
RVT_SWAP := --logic 400 --flops 32

.PHONY: rvt-check-floorplan rvt-own-checks rvt-checks-fail

$(RVT_DIR)/swapped.txt: $(RVT_BASE)/final.v $(RVT_BASE)/final.def $(RVT_BASE)/final.spef $(RVT_BASE)/scan_chains.txt \
                        tests/cases/vt_swap.py
	$(OWN_PYTHON) tests/cases/vt_swap.py --netlist $(RVT_BASE)/final.v --def $(RVT_BASE)/final.def \
	    --spef $(RVT_BASE)/final.spef --chains $(RVT_BASE)/scan_chains.txt $(RVT_SWAP) --out $(RVT_DIR)

$(RVT_DIR)/final.v $(RVT_DIR)/final.def $(RVT_DIR)/final.spef $(RVT_DIR)/scan_chains.txt: $(RVT_DIR)/swapped.txt

# Release 1.3.1 connects 23 spares in metal, so this input is judged on release 1.4's description less the tie rule,
# which release 1.3.1's own description also leaves out.
$(RVT_DIR)/1.4_connected.plan: $(PLAN_1.4)
	@mkdir -p $(@D)
	grep -v '^spare_tied' $< > $@

rvt-check-floorplan: $(RVT_DIR)/swapped.txt $(RVT_DIR)/1.4_connected.plan $(R13_CHECK_DIR)/2_1_floorplan.def
	$(R14_CHECK_ENV) CHECK_DEF=$(RVT_DIR)/final.def CHECK_STAGE=final CHECK_PLAN=$(RVT_DIR)/1.4_connected.plan \
	    CHECK_START_DEF=$(R13_CHECK_DIR)/2_1_floorplan.def $(FLOORPLAN_CHECK)

rvt-own-checks: build/r131/design.json $(RVT_DIR)/swapped.txt
	@failed=""; \
	$(MAKE) --no-print-directory rvt-check-floorplan || failed="$$failed floorplan"; \
	$(R14_CHECK_ENV) $(MAKE) --no-print-directory own-checks OWN_DESIGN=build/r131/design.json OWN_DIR=$(RVT_DIR)/own \
	    OWN_STAGE=final OWN_NETLIST=$(RVT_DIR)/final.v OWN_DEF=$(RVT_DIR)/final.def OWN_SPEF=$(RVT_DIR)/final.spef \
	    OWN_TREE_DEF=$(RVT_DIR)/final.def OWN_TREE_SPEF=$(RVT_DIR)/final.spef OWN_CHAINS=$(RVT_DIR)/scan_chains.txt \
	    || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "RVT input checks failed:$$failed"; exit 1; fi; echo "RVT input checks passed"

# Bad inputs: a spare flop of the input made RVT, which the spare mix refuses; the scan shift with cell models of LVT
# and SLVT alone; the Vt check without release 1.4's settings, with the RVT LEF but no RVT Liberty, and with one cell
# of the kit's SRAM flavor; and the clock tree with the RVT LEF but no RVT Liberty.
rvt-checks-fail: $(RVT_DIR)/swapped.txt $(RVT_DIR)/1.4_connected.plan
	@mkdir -p $(RVT_CASES)
	$(OWN_PYTHON) tests/cases/vt_swap.py --def $(RVT_DIR)/final.def --logic 0 --flops 0 --spare spare_24_ff0 \
	    --out $(RVT_CASES)/spare_flop
	$(R14_CHECK_ENV) CHECK_DEF=$(RVT_CASES)/spare_flop/final.def CHECK_STAGE=final \
	    CHECK_PLAN=$(RVT_DIR)/1.4_connected.plan scripts/expect_fail.sh "spare_24: ff0 is SDFHx1_ASAP7_75t_R" \
	    $(FLOORPLAN_CHECK)
	$(OWN_PYTHON) scripts/cell_models.py --flavors L SL --out $(RVT_CASES)/cells_lvt_slvt.v
	$(OWN_ENV) scripts/expect_fail.sh "have no simulation model" $(OWN_PYTHON) scripts/scan_shift.py \
	    --netlist $(RVT_DIR)/final.v --chains $(RVT_DIR)/scan_chains.txt --cells $(RVT_CASES)/cells_lvt_slvt.v \
	    --work $(RVT_CASES)/scan
	env -u GRADE_SETTINGS $(OWN_ENV) scripts/expect_fail.sh "unknown library cell referenced" $(OWN_PYTHON) \
	    scripts/gating_vt.py --def $(RVT_DIR)/final.def --work $(RVT_CASES)/gating_no_settings
	GRADE_SETTINGS=tests/cases/rvt_lef_only.tcl $(OWN_ENV) scripts/expect_fail.sh "have no Liberty model" \
	    $(OWN_PYTHON) scripts/gating_vt.py --def $(RVT_DIR)/final.def --work $(RVT_CASES)/gating_lef_only
	GRADE_SETTINGS=tests/cases/rvt_lef_only.tcl $(OWN_ENV) scripts/expect_fail.sh "have no Liberty model" \
	    $(OWN_PYTHON) scripts/clock_tree.py --def $(RVT_DIR)/final.def --spef $(RVT_DIR)/final.spef --corner slow \
	    --work $(RVT_CASES)/clock_tree_lef_only
	$(OWN_PYTHON) tests/cases/vt_swap.py --def $(RVT_DIR)/final.def --flavor SRAM --logic 1 --flops 0 \
	    --out $(RVT_CASES)/sram
	GRADE_SETTINGS=tests/cases/sram_vt.tcl $(OWN_ENV) scripts/expect_fail.sh "1 cells of no known Vt flavor" \
	    $(OWN_PYTHON) scripts/gating_vt.py --def $(RVT_CASES)/sram/final.def --work $(RVT_CASES)/gating_sram

# RELEASE 1.1
# Release 1.1 is release 1.0 with the patches in eco/ applied to a copy of its RTL and testbench under build/r11/src.
# rtl/ and tb/ stay as released, so that every target above still builds release 1.0.
R11_SRC := $(R11_DIR)/src
R11_PATCHES := $(sort $(wildcard eco/*.patch))
R11_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(R11_PATCHES)
$(eval $(call stamp,r11_src,$(R11_SOURCES)))

.PHONY: r11-src
r11-src: $(R11_DIR)/design.json

# The copy's design description names the patched files by their path from the project's root.
$(R11_DIR)/design.json: $(STAMP_DIR)/r11_src.hash
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl tb design.json $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -d $(R11_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(R11_SRC)/rtl/#g' -e 's#"tb/#"$(R11_SRC)/tb/#g' $(R11_SRC)/design.json > $@

# The bench of release 1.1 on the RTL of release 1.0, with only the bench's patches applied. The winding run must
# fail there, first on the commit of an entry with front_cw set, which release 1.0 refuses.
R11_FAIL_DIR := $(R11_DIR)/bench_on_1.0
R11_BENCH_PATCHES := eco/design.patch eco/tb.patch

.PHONY: r11-bench-fail
r11-bench-fail:
	rm -rf $(R11_FAIL_DIR)
	mkdir -p $(R11_FAIL_DIR)
	cp -r rtl tb design.json $(R11_FAIL_DIR)/
	for patch in $(R11_BENCH_PATCHES); do \
	    patch -d $(R11_FAIL_DIR) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(R11_FAIL_DIR) && $(BENCH_ENV) $(CURDIR)/scripts/expect_fail.sh \
	    "commit with front_cw set, view state (1, 1) word 7: write of 0437077f to 23c answered ERROR, OKAY expected" \
	    $(OWN_PYTHON) $(CURDIR)/scripts/bench_runs.py --options '' --seeds 1 --run +test=winding --work runs

# Synthesis of the patched RTL. The ECO copies its changed cones into release 1.0's layout, and the equivalence check
# compares the ECO netlist with it.
R11_SYNTH_DIR := $(R11_DIR)/syn
R11_SYNTH_NETLIST := $(R11_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: r11-syn
r11-syn: $(R11_SYNTH_NETLIST)

$(eval $(call stamp,r11_syn,$(R11_DIR)/design.json $(R11_PATCHES) $(SYN_INPUTS)))

$(R11_SYNTH_NETLIST): SYNTH_DIR := $(R11_SYNTH_DIR)
$(R11_SYNTH_NETLIST): SYNTH_RTL = $(subst rtl/,$(R11_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
$(R11_SYNTH_NETLIST): $(STAMP_DIR)/r11_syn.hash
	$(SYNTH_RUN)

# NETLIST PATCH
# The changed registers' cones of the patched synthesis, copied into release 1.0's final netlist wherever no old net
# computes the same function, as calls that the layout's ECO script runs.
R11_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
R11_LIBS := $(R11_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(foreach vt,LVT SLVT,$(R11_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(foreach group,SIMPLE AO OA,$(R11_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
R11_FLOP_MAP := DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
R11_PATCH := $(R11_DIR)/eco/netlist_patch.tcl

.PHONY: r11-patch
r11-patch: $(R11_PATCH)

$(eval $(call stamp,r11_patch,$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(R11_SYNTH_NETLIST) scripts/eco_patch.py))

$(R11_PATCH): $(STAMP_DIR)/r11_patch.hash
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(FLOW_DIR)/final.v --new $(R11_SYNTH_NETLIST) --def $(FLOW_DIR)/final.def \
	    $(addprefix --lib ,$(R11_LIBS)) --flop-map '$(R11_FLOP_MAP)' --expect-registers 11 --inserted-port scan_out \
	    --out $@ --report $(@D)/patch_report.txt --netlist-out $(@D)/patched.v

# Equivalence of the patched netlist, and of the ECO layout's, with the patched RTL, in the functional mode.
R11_EQUIV_RTL = $(subst rtl/,$(R11_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))

.PHONY: r11-equiv-patch r11-equiv-final
r11-equiv-patch r11-equiv-final: SYNTH_DIR := $(R11_SYNTH_DIR)
r11-equiv-patch r11-equiv-final: SYNTH_RTL = $(R11_EQUIV_RTL)

r11-equiv-patch: $(R11_PATCH)
	$(call equiv_run,$(R11_DIR)/eco/patched.v,$(R11_DIR)/eq_patch,-placed)

r11-equiv-final: $(R11_DIR)/flow/final.v
	$(call equiv_run,$<,$(R11_DIR)/eq_final,-placed)

# RELEASE 1.1 LAYOUT
# An ECO on release 1.0's final database: the netlist patch is sourced, its cells are placed in fill beside their
# logic, stitched into the scan chains and padded for hold where they need it, and only the nets they touch are
# routed. Every other cell and wire of release 1.0 stays where it is.
R11_FLOW_DIR := $(R11_DIR)/flow
R11_LOG_DIR := $(R11_FLOW_DIR)/logs
R11_COMMON := tools/tools.mk flow/settings.tcl flow/r11_settings.tcl flow/read_corners.tcl flow/r11_edit.tcl
R11_ENV = RESULTS_DIR=$(R11_FLOW_DIR) RELEASE_DIR=$(FLOW_DIR) ECO_PATCH=$(R11_PATCH)

define r11_pnr
@mkdir -p $(R11_LOG_DIR)
rm -f $@
$(R11_ENV) $(PNR_RUN) $(1) > $(R11_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(R11_LOG_DIR)/$(2).log; exit 1; }
endef

.PHONY: r11-final r11-timing r11-frozen

r11-final: $(R11_FLOW_DIR)/final.odb $(R11_FLOW_DIR)/final.gds $(R11_FLOW_DIR)/compare.txt \
           $(R11_FLOW_DIR)/timing_after.rpt $(MODES:%=$(R11_FLOW_DIR)/final_%.rpt)

$(eval $(call stamp,r11_apply,$(FLOW_DIR)/final.odb $(R11_PATCH) $(R11_COMMON) flow/r11_patch.tcl))
$(R11_FLOW_DIR)/7_1_patch.odb: $(STAMP_DIR)/r11_apply.hash
	$(call r11_pnr,flow/r11_patch.tcl,7_1_patch)

$(eval $(call stamp,r11_place,$(R11_FLOW_DIR)/7_1_patch.odb $(FLOW_DIR)/scan_chains.txt $(R11_COMMON) flow/r11_place.tcl))
$(R11_FLOW_DIR)/7_2_place.odb: $(STAMP_DIR)/r11_place.hash
	$(call r11_pnr,flow/r11_place.tcl,7_2_place)

$(R11_FLOW_DIR)/scan_chains.txt: $(R11_FLOW_DIR)/7_2_place.odb

R11_HOLD_INPUTS := $(R11_FLOW_DIR)/7_2_place.odb $(FLOW_DIR)/final.spef $(FUNC_SDC) $(R11_COMMON) \
                   flow/timing_report.tcl flow/routed_setup.tcl flow/r11_hold.tcl
$(eval $(call stamp,r11_hold,$(R11_HOLD_INPUTS)))
$(R11_FLOW_DIR)/7_3_hold.odb: $(STAMP_DIR)/r11_hold.hash
	$(call r11_pnr,flow/r11_hold.tcl,7_3_hold)

$(R11_FLOW_DIR)/eco_unwired.txt: $(R11_FLOW_DIR)/7_1_patch.odb

$(R11_FLOW_DIR)/7_3_hold.def $(R11_FLOW_DIR)/eco_cells.txt $(R11_FLOW_DIR)/eco_fill.txt \
$(R11_FLOW_DIR)/eco_endpoints.txt: $(R11_FLOW_DIR)/7_3_hold.odb

# The router works on a copy of the design read from DEF, and its wiring of the listed nets is spliced into the
# ECO's own DEF, which is then read back.
R11_ROUTE_INPUTS := $(R11_FLOW_DIR)/7_3_hold.def $(R11_COMMON) flow/read_libraries.tcl flow/r11_route.tcl \
                    flow/def_splice.py flow/r11_routed.tcl
$(eval $(call stamp,r11_route,$(R11_ROUTE_INPUTS)))
$(R11_FLOW_DIR)/7_4_route.odb: $(STAMP_DIR)/r11_route.hash
	$(call r11_pnr,flow/r11_route.tcl,7_4_route)
	python3 flow/def_splice.py --base $(R11_FLOW_DIR)/7_3_hold.def --routed $(R11_FLOW_DIR)/7_4_scratch.def \
	    --nets $(R11_FLOW_DIR)/eco_nets.txt --out $(R11_FLOW_DIR)/7_4_route.def > $(R11_LOG_DIR)/7_4_splice.log 2>&1 || \
	    { tail -n 5 $(R11_LOG_DIR)/7_4_splice.log; exit 1; }
	$(call r11_pnr,flow/r11_routed.tcl,7_4_routed)

$(R11_FLOW_DIR)/eco_nets.txt: $(R11_FLOW_DIR)/7_4_route.odb

R11_FILL_INPUTS := $(R11_FLOW_DIR)/7_4_route.odb $(FUNC_SDC) $(R11_COMMON) flow/timing_report.tcl flow/r11_fill.tcl \
                   $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)
$(eval $(call stamp,r11_fill,$(R11_FILL_INPUTS)))
$(R11_FLOW_DIR)/7_5_fill.odb: $(STAMP_DIR)/r11_fill.hash
	$(call r11_pnr,flow/r11_fill.tcl,7_5_fill)

$(eval $(call stamp,r11_final,$(R11_FLOW_DIR)/7_5_fill.odb $(FUNC_SDC) $(R11_COMMON) flow/r11_final.tcl))
$(R11_FLOW_DIR)/final.odb: $(STAMP_DIR)/r11_final.hash
	$(call r11_pnr,flow/r11_final.tcl,final)

$(R11_FLOW_DIR)/final.def $(R11_FLOW_DIR)/final.v $(R11_FLOW_DIR)/final.spef: $(R11_FLOW_DIR)/final.odb

# Timing by mode, as for release 1.0, which the views check reads beside the sign-off run.
$(R11_FLOW_DIR)/final_%.rpt: $(R11_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(LAYOUT_COMMON) \
                             flow/final_timing.tcl
	@mkdir -p $(R11_LOG_DIR)
	rm -f $@
	RESULTS_DIR=$(R11_FLOW_DIR) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(R11_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(R11_LOG_DIR)/final_$*.log; exit 1; }

$(R11_FLOW_DIR)/final.gds: $(R11_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(R11_LOG_DIR)
	$(call gds_run,$(R11_LOG_DIR))

# Every net that the ECO did not route or unwire is byte for byte as it was, and the added cells are those listed.
$(R11_FLOW_DIR)/compare.txt: $(FLOW_DIR)/final.def $(R11_FLOW_DIR)/final.def $(R11_FLOW_DIR)/eco_cells.txt \
                             $(R11_FLOW_DIR)/eco_fill.txt $(R11_FLOW_DIR)/eco_nets.txt flow/def_compare.py
	python3 flow/def_compare.py --start $(FLOW_DIR)/final.def --final $(R11_FLOW_DIR)/final.def \
	    --cells $(R11_FLOW_DIR)/eco_cells.txt $(R11_FLOW_DIR)/eco_fill.txt \
	    --nets $(R11_FLOW_DIR)/eco_nets.txt $(R11_FLOW_DIR)/eco_unwired.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# PICTURE OF THE ECO
# Release 1.1's layout, with the ECO's cells circled and its rerouted wires drawn over it.
.PHONY: r11-picture
r11-picture: $(R11_FLOW_DIR)/final.png flow/eco_picture.py $(R11_FLOW_DIR)/compare.txt
	python3 flow/eco_picture.py --def $(R11_FLOW_DIR)/final.def --image $< --cells $(R11_FLOW_DIR)/eco_cells.txt \
	    --nets $(R11_FLOW_DIR)/eco_nets.txt --out runs/img/r11_eco.png

$(R11_FLOW_DIR)/final.png: $(R11_FLOW_DIR)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(R11_LOG_DIR)/final_image.log 2>&1

# The ECO's own checks on bad inputs: a net list that leaves out one routed net, and a register count one short.
.PHONY: r11-checks-fail
r11-checks-fail: $(R11_FLOW_DIR)/compare.txt
	tail -n +2 $(R11_FLOW_DIR)/eco_nets.txt > $(R11_DIR)/eco_nets_short.txt
	scripts/expect_fail.sh "nets not routed by the ECO differ, such as $$(head -n 1 $(R11_FLOW_DIR)/eco_nets.txt)" \
	    python3 flow/def_compare.py --start $(FLOW_DIR)/final.def --final $(R11_FLOW_DIR)/final.def \
	    --cells $(R11_FLOW_DIR)/eco_cells.txt $(R11_FLOW_DIR)/eco_fill.txt \
	    --nets $(R11_DIR)/eco_nets_short.txt $(R11_FLOW_DIR)/eco_unwired.txt
	scripts/expect_fail.sh "registers added: 11 (expected 10)" python3 scripts/eco_patch.py --old $(FLOW_DIR)/final.v \
	    --new $(R11_SYNTH_NETLIST) --def $(FLOW_DIR)/final.def $(addprefix --lib ,$(R11_LIBS)) \
	    --flop-map '$(R11_FLOP_MAP)' --expect-registers 10 --inserted-port scan_out \
	    --out $(R11_DIR)/eco/bad_patch.tcl --report $(R11_DIR)/eco/bad_patch_report.txt

# TIMING BEFORE AND AFTER
# Both databases timed alike, with the ECO's endpoints and the credit inputs listed.
r11-timing: $(R11_FLOW_DIR)/timing_before.rpt $(R11_FLOW_DIR)/timing_after.rpt

R11_TIMING_INPUTS := $(FUNC_SDC) $(R11_COMMON) flow/timing_report.tcl flow/routed_setup.tcl flow/r11_report.tcl \
                     $(R11_FLOW_DIR)/eco_endpoints.txt
$(R11_FLOW_DIR)/timing_before.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(R11_TIMING_INPUTS)
	$(call r11_pnr,flow/r11_report.tcl,timing_before)

$(R11_FLOW_DIR)/timing_after.rpt: $(R11_FLOW_DIR)/final.odb $(R11_FLOW_DIR)/final.spef $(R11_TIMING_INPUTS)
	$(call r11_pnr,flow/r11_report.tcl,timing_after)

$(R11_FLOW_DIR)/timing_before.rpt: R11_ENV += REPORT_SIDE=before
$(R11_FLOW_DIR)/timing_after.rpt: R11_ENV += REPORT_SIDE=after

# FROZEN CHECK
# The sign-off command's frozen check alone, against release 1.0's final DEF.
R11_FROZEN_DIR := build/signoff/r11-frozen
r11-frozen: $(R11_FLOW_DIR)/final.def $(R11_FLOW_DIR)/final.gds
	signoff run signoff/bushtit_vmc_r11.toml --only frozen -j 4 --out $(R11_FROZEN_DIR)

# RELEASE 1.2
# The 1.2 GHz grade of release 1.1: the same RTL and bench, synthesized and laid out again with core_clk at 833 ps,
# in release 1.0's outline and pins. Its patches in eco/r12 apply after release 1.1's, to a copy under build/r12/src.
R12_DIR := build/r12
R12_SRC := $(R12_DIR)/src
R12_FLOW_DIR := $(R12_DIR)/flow
R12_LOG_DIR := $(R12_FLOW_DIR)/logs
R12_PERIOD_PS := 833
R12_PATCHES := $(sort $(wildcard eco/r12/*.patch))
$(eval $(call stamp,r12_src,$(R11_DIR)/design.json $(R12_PATCHES)))

.PHONY: r12-src r12-syn r12-floorplan r12-place r12-cts r12-route r12-final r12-check-floorplan r12-own-checks \
        signoff-r12

r12-src: $(R12_DIR)/design.json

$(R12_DIR)/design.json: $(STAMP_DIR)/r12_src.hash
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/design.json $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -d $(R12_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(R12_SRC)/rtl/#g' -e 's#"tb/#"$(R12_SRC)/tb/#g' $(R12_SRC)/design.json > $@

# SYNTHESIS AT 833 PS
R12_SYNTH_DIR := $(R12_DIR)/syn
R12_SYNTH_NETLIST := $(R12_SYNTH_DIR)/$(SYNTH_TOP).v
$(eval $(call stamp,r12_syn,$(R12_DIR)/design.json $(R12_PATCHES) $(SYN_INPUTS)))

r12-syn: $(R12_SYNTH_NETLIST)

$(R12_SYNTH_NETLIST): SYNTH_DIR := $(R12_SYNTH_DIR)
$(R12_SYNTH_NETLIST): SYNTH_RTL = $(subst rtl/,$(R12_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
$(R12_SYNTH_NETLIST): $(STAMP_DIR)/r12_syn.hash
	export CORE_PERIOD_PS=$(R12_PERIOD_PS) && $(SYNTH_RUN)

# LAYOUT
# Release 1.0's stage scripts, with the grade's settings read after the release's. The floorplan and placement are
# the grade's own, since its outline, rows, macros and pins come from release 1.0's final DEF.
R12_COMMON := $(LAYOUT_COMMON) flow/read_libraries.tcl flow/r12_settings.tcl
R12_ENV = RESULTS_DIR=$(R12_FLOW_DIR) GRADE_SETTINGS=flow/r12_settings.tcl CORE_PERIOD_PS=$(R12_PERIOD_PS) \
          NETLIST=$(R12_SYNTH_NETLIST)

define r12_pnr
@mkdir -p $(R12_LOG_DIR)
rm -f $@
$(R12_ENV) $(PNR_RUN) $(1) > $(R12_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(R12_LOG_DIR)/$(2).log; exit 1; }
endef

$(eval $(call stamp,r12_reference,$(FLOW_DIR)/final.def $(R12_COMMON) flow/r12_reference.tcl))
$(R12_FLOW_DIR)/reference.tcl: $(STAMP_DIR)/r12_reference.hash
	$(call r12_pnr,flow/r12_reference.tcl,1_reference)

$(R12_FLOW_DIR)/reference.tcl: R12_ENV += REFERENCE_DEF=$(FLOW_DIR)/final.def REFERENCE_TCL=$(R12_FLOW_DIR)/reference.tcl

R12_FLOORPLAN_INPUTS := $(R12_SYNTH_NETLIST) $(R12_FLOW_DIR)/reference.tcl $(R12_COMMON) flow/r12_floorplan.tcl \
                        flow/macros.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl
$(eval $(call stamp,r12_floorplan,$(R12_FLOORPLAN_INPUTS)))

r12-floorplan: $(R12_FLOW_DIR)/2_floorplan.odb

$(R12_FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/r12_floorplan.hash
	$(call r12_pnr,flow/r12_floorplan.tcl,2_floorplan)

$(R12_FLOW_DIR)/2_floorplan.odb: R12_ENV += REFERENCE_TCL=$(R12_FLOW_DIR)/reference.tcl
$(R12_FLOW_DIR)/2_1_floorplan.def: $(R12_FLOW_DIR)/2_floorplan.odb

# The floorplan check of release 1.0, utilization window included, on the grade's floorplan.
r12-check-floorplan: $(R12_FLOW_DIR)/2_1_floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_PLAN=$(PLAN_1.0) $(FLOORPLAN_CHECK)

$(eval $(call stamp,r12_place,$(R12_FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(R12_COMMON) flow/r12_place.tcl \
                                flow/scan_stitch.tcl flow/report.tcl))

r12-place: $(R12_FLOW_DIR)/3_place.odb

$(R12_FLOW_DIR)/3_place.odb: $(STAMP_DIR)/r12_place.hash
	$(call r12_pnr,flow/r12_place.tcl,3_place)

$(R12_FLOW_DIR)/3_place.def $(R12_FLOW_DIR)/3_place.v $(R12_FLOW_DIR)/scan_chains.txt: $(R12_FLOW_DIR)/3_place.odb

$(eval $(call stamp,r12_cts,$(R12_FLOW_DIR)/3_place.odb $(FUNC_SDC) $(R12_COMMON) flow/cts.tcl))

r12-cts: $(R12_FLOW_DIR)/4_cts.odb

$(R12_FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/r12_cts.hash
	$(call r12_pnr,flow/cts.tcl,4_cts)

$(eval $(call stamp,r12_route,$(R12_FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(R12_COMMON) flow/route.tcl $(ROUTED_STEPS) \
                                $(PNR_ROUTE_CHECKS)))

r12-route: $(R12_FLOW_DIR)/5_route.odb

$(R12_FLOW_DIR)/5_route.odb: $(STAMP_DIR)/r12_route.hash
	$(call r12_pnr,flow/route.tcl,5_route)

$(R12_FLOW_DIR)/5_route.def $(R12_FLOW_DIR)/5_route.spef: $(R12_FLOW_DIR)/5_route.odb

$(eval $(call stamp,r12_eco,$(R12_FLOW_DIR)/5_route.odb $(R12_FLOW_DIR)/5_route.spef $(FUNC_SDC) $(R12_COMMON) \
                              flow/eco.tcl $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)))

$(R12_FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/r12_eco.hash
	$(call r12_pnr,flow/eco.tcl,6_eco)

$(eval $(call stamp,r12_final,$(R12_FLOW_DIR)/6_eco.odb $(FUNC_SDC) $(R12_COMMON) flow/final.tcl))

r12-final: $(R12_FLOW_DIR)/final.odb $(MODES:%=$(R12_FLOW_DIR)/final_%.rpt) $(R12_FLOW_DIR)/final.gds \
           $(R12_FLOW_DIR)/final.png

$(R12_FLOW_DIR)/final.odb: $(STAMP_DIR)/r12_final.hash
	$(call r12_pnr,flow/final.tcl,final)

$(R12_FLOW_DIR)/final.def $(R12_FLOW_DIR)/final.v $(R12_FLOW_DIR)/final.spef: $(R12_FLOW_DIR)/final.odb

$(R12_FLOW_DIR)/final_%.rpt: $(R12_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(R12_COMMON) flow/final_timing.tcl
	@mkdir -p $(R12_LOG_DIR)
	rm -f $@
	$(R12_ENV) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(R12_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(R12_LOG_DIR)/final_$*.log; exit 1; }

$(R12_FLOW_DIR)/final.gds: $(R12_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(R12_LOG_DIR)
	$(call gds_run,$(R12_LOG_DIR))

$(R12_FLOW_DIR)/%.png: $(R12_FLOW_DIR)/%.def flow/image.tcl
	@mkdir -p $(R12_LOG_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(R12_LOG_DIR)/$*_image.log 2>&1

# SIGN-OFF OF THE GRADE
signoff-r12: r12-final
	signoff run signoff/bushtit_vmc_r12.toml $(SIGNOFF_FLAGS)
	$(MAKE) r12-own-checks

# The project's checks on the grade's layout, at its own period: the floorplan check and every check of release 1.0.
r12-own-checks: $(R12_FLOW_DIR)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory r12-check-floorplan || failed="$$failed floorplan"; \
	CORE_PERIOD_PS=$(R12_PERIOD_PS) $(MAKE) --no-print-directory own-checks OWN_DESIGN=$(R12_DIR)/design.json \
	    OWN_DIR=$(R12_DIR)/own OWN_STAGE=final OWN_NETLIST=$(R12_FLOW_DIR)/final.v OWN_DEF=$(R12_FLOW_DIR)/final.def \
	    OWN_SPEF=$(R12_FLOW_DIR)/final.spef OWN_TREE_DEF=$(R12_FLOW_DIR)/final.def \
	    OWN_TREE_SPEF=$(R12_FLOW_DIR)/final.spef OWN_CHAINS=$(R12_FLOW_DIR)/scan_chains.txt || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "grade checks failed:$$failed"; exit 1; fi; echo "grade checks passed"

# PATH CLASSES
# Slack of each path class at SS and FF on a stage of the grade, and on release 1.0's final layout at the grade's
# period for comparison.
.PHONY: r12-classes
r12-classes: $(R12_FLOW_DIR)/3_place_classes.rpt $(R12_FLOW_DIR)/4_cts_classes.rpt $(R12_FLOW_DIR)/final_classes.rpt \
             $(FLOW_DIR)/final_classes_833.rpt

$(R12_FLOW_DIR)/%_classes.rpt: $(R12_FLOW_DIR)/%.odb $(FUNC_SDC) $(R12_COMMON) flow/path_classes.tcl
	$(R12_ENV) CLASS_STAGE=$* CLASS_FILE=$@ $(PNR_RUN) flow/path_classes.tcl > $(R12_LOG_DIR)/$*_classes.log 2>&1 || \
	    { tail -n 20 $(R12_LOG_DIR)/$*_classes.log; exit 1; }

$(FLOW_DIR)/final_classes_833.rpt: $(FLOW_DIR)/final.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/path_classes.tcl
	CORE_PERIOD_PS=$(R12_PERIOD_PS) CLASS_STAGE=final CLASS_FILE=$@ $(PNR_RUN) flow/path_classes.tcl \
	    > $(LOG_DIR)/final_classes_833.log 2>&1 || { tail -n 20 $(LOG_DIR)/final_classes_833.log; exit 1; }

# EQUIVALENCE OF THE GRADE
# The grade's placed netlist, scan stitched, against its own RTL, in the functional mode.
R12_EQUIV_RTL = $(subst rtl/,$(R12_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))

.PHONY: r12-equiv-place
r12-equiv-place: SYNTH_DIR := $(R12_SYNTH_DIR)
r12-equiv-place: SYNTH_RTL = $(R12_EQUIV_RTL)
r12-equiv-place: $(R12_FLOW_DIR)/3_place.v
	$(call equiv_run,$<,$(R12_DIR)/eq_place,-placed)

# PICTURES OF THE GRADE
# The first placement and the final layout, 560 pixels wide, for the run record and the README.
.PHONY: r12-picture
r12-picture: $(R12_FLOW_DIR)/3_place.png $(R12_FLOW_DIR)/final.png
	convert $(R12_FLOW_DIR)/3_place.png -resize 560x -strip runs/img/r12_place.png
	convert $(R12_FLOW_DIR)/final.png -resize 560x -strip runs/img/r12_final.png

# DERIVATIVE T
# Release 1.1's function at 1.0 GHz in the tall slot (release T1.0): release 1.1's patched RTL and its synthesis,
# laid out again in an outline 1.5 times as tall as it is wide, with its own floorplan and pin edges. Release 1.0's
# stage scripts run from the clock tree on, with the derivative's settings read after the release's.
TALL_LOG_DIR := $(TALL_FLOW_DIR)/logs
TALL_COMMON := $(LAYOUT_COMMON) flow/read_libraries.tcl flow/tall_settings.tcl
TALL_ENV = RESULTS_DIR=$(TALL_FLOW_DIR) GRADE_SETTINGS=flow/tall_settings.tcl NETLIST=$(R11_SYNTH_NETLIST)

.PHONY: tall-syn tall-floorplan tall-place tall-cts tall-route tall-final

define tall_pnr
@mkdir -p $(TALL_LOG_DIR)
rm -f $@
$(TALL_ENV) $(PNR_RUN) $(1) > $(TALL_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(TALL_LOG_DIR)/$(2).log; exit 1; }
endef

tall-syn: $(R11_SYNTH_NETLIST)

TALL_FLOORPLAN_INPUTS := $(R11_SYNTH_NETLIST) $(TALL_COMMON) flow/tall_floorplan.tcl flow/tall_macros.tcl \
                         flow/tall_pins.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl
$(eval $(call stamp,tall_floorplan,$(TALL_FLOORPLAN_INPUTS)))

tall-floorplan: $(TALL_FLOW_DIR)/2_floorplan.odb

$(TALL_FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/tall_floorplan.hash
	$(call tall_pnr,flow/tall_floorplan.tcl,2_floorplan)

$(TALL_FLOW_DIR)/2_1_floorplan.def $(TALL_FLOW_DIR)/2_floorplan.def: $(TALL_FLOW_DIR)/2_floorplan.odb

$(eval $(call stamp,tall_place,$(TALL_FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(TALL_COMMON) flow/tall_place.tcl \
                                flow/tall_pins.tcl flow/scan_stitch.tcl flow/report.tcl))

tall-place: $(TALL_FLOW_DIR)/3_place.odb

$(TALL_FLOW_DIR)/3_place.odb: $(STAMP_DIR)/tall_place.hash
	$(call tall_pnr,flow/tall_place.tcl,3_place)

$(TALL_FLOW_DIR)/3_place.def $(TALL_FLOW_DIR)/3_place.v $(TALL_FLOW_DIR)/scan_chains.txt: $(TALL_FLOW_DIR)/3_place.odb

$(eval $(call stamp,tall_cts,$(TALL_FLOW_DIR)/3_place.odb $(FUNC_SDC) $(TALL_COMMON) flow/cts.tcl))

tall-cts: $(TALL_FLOW_DIR)/4_cts.odb

$(TALL_FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/tall_cts.hash
	$(call tall_pnr,flow/cts.tcl,4_cts)

$(eval $(call stamp,tall_route,$(TALL_FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(TALL_COMMON) flow/route.tcl $(ROUTED_STEPS) \
                                $(PNR_ROUTE_CHECKS)))

tall-route: $(TALL_FLOW_DIR)/5_route.odb

$(TALL_FLOW_DIR)/5_route.odb: $(STAMP_DIR)/tall_route.hash
	$(call tall_pnr,flow/route.tcl,5_route)

$(TALL_FLOW_DIR)/5_route.def $(TALL_FLOW_DIR)/5_route.spef: $(TALL_FLOW_DIR)/5_route.odb

$(eval $(call stamp,tall_eco,$(TALL_FLOW_DIR)/5_route.odb $(TALL_FLOW_DIR)/5_route.spef $(FUNC_SDC) $(TALL_COMMON) \
                              flow/eco.tcl $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)))

$(TALL_FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/tall_eco.hash
	$(call tall_pnr,flow/eco.tcl,6_eco)

$(eval $(call stamp,tall_final,$(TALL_FLOW_DIR)/6_eco.odb $(FUNC_SDC) $(TALL_COMMON) flow/final.tcl))

tall-final: $(TALL_FLOW_DIR)/final.odb $(MODES:%=$(TALL_FLOW_DIR)/final_%.rpt) $(TALL_FLOW_DIR)/final.gds \
            $(TALL_FLOW_DIR)/final.png

$(TALL_FLOW_DIR)/final.odb: $(STAMP_DIR)/tall_final.hash
	$(call tall_pnr,flow/final.tcl,final)

$(TALL_FLOW_DIR)/final.def $(TALL_FLOW_DIR)/final.v $(TALL_FLOW_DIR)/final.spef: $(TALL_FLOW_DIR)/final.odb

$(TALL_FLOW_DIR)/final_%.rpt: $(TALL_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(TALL_COMMON) \
                              flow/final_timing.tcl
	@mkdir -p $(TALL_LOG_DIR)
	rm -f $@
	$(TALL_ENV) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(TALL_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(TALL_LOG_DIR)/final_$*.log; exit 1; }

$(TALL_FLOW_DIR)/final.gds: $(TALL_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(TALL_LOG_DIR)
	$(call gds_run,$(TALL_LOG_DIR))

$(TALL_FLOW_DIR)/%.png: $(TALL_FLOW_DIR)/%.def flow/image.tcl
	@mkdir -p $(TALL_LOG_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(TALL_LOG_DIR)/$*_image.log 2>&1

# PATH CLASSES OF THE DERIVATIVE
.PHONY: tall-classes
tall-classes: $(TALL_FLOW_DIR)/3_place_classes.rpt $(TALL_FLOW_DIR)/4_cts_classes.rpt $(TALL_FLOW_DIR)/final_classes.rpt

$(TALL_FLOW_DIR)/%_classes.rpt: $(TALL_FLOW_DIR)/%.odb $(FUNC_SDC) $(TALL_COMMON) flow/path_classes.tcl
	$(TALL_ENV) CLASS_STAGE=$* CLASS_FILE=$@ $(PNR_RUN) flow/path_classes.tcl > $(TALL_LOG_DIR)/$*_classes.log 2>&1 || \
	    { tail -n 20 $(TALL_LOG_DIR)/$*_classes.log; exit 1; }

# CONGESTION MAP
# The first global route of the clock tree's database, drawn as demand over capacity per gcell with the macros
# outlined, and summed over each macro, each column's channel and the logic below the row.
.PHONY: tall-congestion
tall-congestion: $(TALL_FLOW_DIR)/5_0_congestion.png

$(TALL_FLOW_DIR)/5_0_guides.txt $(TALL_FLOW_DIR)/5_0_regions.txt: $(TALL_FLOW_DIR)/4_cts.odb $(TALL_COMMON) \
                                                                  flow/congestion.tcl
	$(call tall_pnr,flow/congestion.tcl,5_0_congestion)

$(TALL_FLOW_DIR)/5_0_congestion.png: $(TALL_FLOW_DIR)/5_0_guides.txt flow/congestion_map.py
	python3 flow/congestion_map.py --guides $< --regions $(TALL_FLOW_DIR)/5_0_regions.txt \
	    --image $(TALL_FLOW_DIR)/5_0_congestion.ppm --table $(TALL_FLOW_DIR)/5_0_congestion.txt
	convert $(TALL_FLOW_DIR)/5_0_congestion.ppm $@

# EQUIVALENCE OF THE DERIVATIVE
# Its placed netlist, scan stitched, against release 1.1's RTL, in the functional mode.
.PHONY: tall-equiv-place
tall-equiv-place: SYNTH_DIR := $(R11_SYNTH_DIR)
tall-equiv-place: SYNTH_RTL = $(subst rtl/,$(R11_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
tall-equiv-place: $(TALL_FLOW_DIR)/3_place.v
	$(call equiv_run,$<,$(TALL_DIR)/eq_place,-placed)

# SIGN-OFF OF THE DERIVATIVE
.PHONY: signoff-tall tall-own-checks tall-picture
signoff-tall: tall-final
	signoff run signoff/bushtit_vmc_tall.toml $(SIGNOFF_FLAGS)
	$(MAKE) tall-own-checks

# The floorplan check on its own description, and every check of release 1.0 on the derivative's layout.
tall-own-checks: $(TALL_FLOW_DIR)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory tall-check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory own-checks OWN_DESIGN=$(R11_DIR)/design.json \
	    OWN_DIR=$(TALL_DIR)/own OWN_STAGE=final OWN_NETLIST=$(TALL_FLOW_DIR)/final.v OWN_DEF=$(TALL_FLOW_DIR)/final.def \
	    OWN_SPEF=$(TALL_FLOW_DIR)/final.spef OWN_TREE_DEF=$(TALL_FLOW_DIR)/final.def \
	    OWN_TREE_SPEF=$(TALL_FLOW_DIR)/final.spef OWN_CHAINS=$(TALL_FLOW_DIR)/scan_chains.txt || failed="$$failed own"; \
	if [ -n "$$failed" ]; then echo "derivative checks failed:$$failed"; exit 1; fi; echo "derivative checks passed"

# The first placement, the congestion map and the final layout, 560 pixels wide, for the run record and the README.
tall-picture: $(TALL_FLOW_DIR)/3_place.png $(TALL_FLOW_DIR)/5_0_congestion.png $(TALL_FLOW_DIR)/final.png
	convert $(TALL_FLOW_DIR)/3_place.png -resize 560x -strip runs/img/tall_place.png
	convert $(TALL_FLOW_DIR)/5_0_congestion.png -resize 560x -strip runs/img/tall_congestion.png
	convert $(TALL_FLOW_DIR)/final.png -resize 560x -strip runs/img/tall_final.png

# RELEASE 1.3
# The 1.x line's production base: release 1.1's patched RTL and synthesis (those that the derivative also lays out),
# laid out again at 1.0 GHz in release 1.0's die, rows, macro places and pins, as the grade is, with spare cells.
# Release 1.0's stage scripts run from the clock tree on, with release 1.3's settings read after the release's.
R13_DIR := build/r13
R13_FLOW_DIR := $(R13_DIR)/flow
R13_LOG_DIR := $(R13_FLOW_DIR)/logs
PLAN_1.3 := flow/floorplans/1.3.plan
R13_COMMON := $(LAYOUT_COMMON) flow/read_libraries.tcl flow/r13_settings.tcl
R13_ENV = RESULTS_DIR=$(R13_FLOW_DIR) GRADE_SETTINGS=flow/r13_settings.tcl NETLIST=$(R11_SYNTH_NETLIST)

.PHONY: r13-syn r13-floorplan r13-place r13-cts r13-route r13-final

define r13_pnr
@mkdir -p $(R13_LOG_DIR)
rm -f $@
$(R13_ENV) $(PNR_RUN) $(1) > $(R13_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(R13_LOG_DIR)/$(2).log; exit 1; }
endef

r13-syn: $(R11_SYNTH_NETLIST)

$(eval $(call stamp,r13_reference,$(FLOW_DIR)/final.def $(R13_COMMON) flow/r12_reference.tcl))
$(R13_FLOW_DIR)/reference.tcl: $(STAMP_DIR)/r13_reference.hash
	$(call r13_pnr,flow/r12_reference.tcl,1_reference)

$(R13_FLOW_DIR)/reference.tcl: R13_ENV += REFERENCE_DEF=$(FLOW_DIR)/final.def REFERENCE_TCL=$(R13_FLOW_DIR)/reference.tcl

R13_FLOORPLAN_INPUTS := $(R11_SYNTH_NETLIST) $(R13_FLOW_DIR)/reference.tcl $(R13_COMMON) flow/r12_floorplan.tcl \
                        flow/macros.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl
$(eval $(call stamp,r13_floorplan,$(R13_FLOORPLAN_INPUTS)))

r13-floorplan: $(R13_FLOW_DIR)/2_floorplan.odb

$(R13_FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/r13_floorplan.hash
	$(call r13_pnr,flow/r12_floorplan.tcl,2_floorplan)

$(R13_FLOW_DIR)/2_floorplan.odb: R13_ENV += REFERENCE_TCL=$(R13_FLOW_DIR)/reference.tcl
$(R13_FLOW_DIR)/2_1_floorplan.def: $(R13_FLOW_DIR)/2_floorplan.odb

$(eval $(call stamp,r13_place,$(R13_FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(R13_COMMON) flow/r13_place.tcl \
                                flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl))

r13-place: $(R13_FLOW_DIR)/3_place.odb

$(R13_FLOW_DIR)/3_place.odb: $(STAMP_DIR)/r13_place.hash
	$(call r13_pnr,flow/r13_place.tcl,3_place)

$(R13_FLOW_DIR)/3_place.def $(R13_FLOW_DIR)/3_place.v $(R13_FLOW_DIR)/scan_chains.txt \
$(R13_FLOW_DIR)/spares.txt: $(R13_FLOW_DIR)/3_place.odb

$(eval $(call stamp,r13_cts,$(R13_FLOW_DIR)/3_place.odb $(FUNC_SDC) $(R13_COMMON) flow/cts.tcl))

r13-cts: $(R13_FLOW_DIR)/4_cts.odb

$(R13_FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/r13_cts.hash
	$(call r13_pnr,flow/cts.tcl,4_cts)

$(eval $(call stamp,r13_route,$(R13_FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(R13_COMMON) flow/route.tcl $(ROUTED_STEPS) \
                                $(PNR_ROUTE_CHECKS)))

r13-route: $(R13_FLOW_DIR)/5_route.odb

$(R13_FLOW_DIR)/5_route.odb: $(STAMP_DIR)/r13_route.hash
	$(call r13_pnr,flow/route.tcl,5_route)

$(R13_FLOW_DIR)/5_route.def $(R13_FLOW_DIR)/5_route.spef: $(R13_FLOW_DIR)/5_route.odb

$(eval $(call stamp,r13_eco,$(R13_FLOW_DIR)/5_route.odb $(R13_FLOW_DIR)/5_route.spef $(FUNC_SDC) $(R13_COMMON) \
                              flow/eco.tcl $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)))

$(R13_FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/r13_eco.hash
	$(call r13_pnr,flow/eco.tcl,6_eco)

$(eval $(call stamp,r13_final,$(R13_FLOW_DIR)/6_eco.odb $(FUNC_SDC) $(R13_COMMON) flow/final.tcl))

r13-final: $(R13_FLOW_DIR)/final.odb $(MODES:%=$(R13_FLOW_DIR)/final_%.rpt) $(R13_FLOW_DIR)/final.gds \
           $(R13_FLOW_DIR)/final.png

$(R13_FLOW_DIR)/final.odb: $(STAMP_DIR)/r13_final.hash
	$(call r13_pnr,flow/final.tcl,final)

$(R13_FLOW_DIR)/final.def $(R13_FLOW_DIR)/final.v $(R13_FLOW_DIR)/final.spef: $(R13_FLOW_DIR)/final.odb

$(R13_FLOW_DIR)/final_%.rpt: $(R13_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(R13_COMMON) flow/final_timing.tcl
	@mkdir -p $(R13_LOG_DIR)
	rm -f $@
	$(R13_ENV) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(R13_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(R13_LOG_DIR)/final_$*.log; exit 1; }

$(R13_FLOW_DIR)/final.gds: $(R13_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(R13_LOG_DIR)
	$(call gds_run,$(R13_LOG_DIR))

$(R13_FLOW_DIR)/%.png: $(R13_FLOW_DIR)/%.def flow/image.tcl
	@mkdir -p $(R13_LOG_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(R13_LOG_DIR)/$*_image.log 2>&1

# PATH CLASSES OF RELEASE 1.3
.PHONY: r13-classes
r13-classes: $(R13_FLOW_DIR)/3_place_classes.rpt $(R13_FLOW_DIR)/4_cts_classes.rpt $(R13_FLOW_DIR)/final_classes.rpt

$(R13_FLOW_DIR)/%_classes.rpt: $(R13_FLOW_DIR)/%.odb $(FUNC_SDC) $(R13_COMMON) flow/path_classes.tcl
	$(R13_ENV) CLASS_STAGE=$* CLASS_FILE=$@ $(PNR_RUN) flow/path_classes.tcl > $(R13_LOG_DIR)/$*_classes.log 2>&1 || \
	    { tail -n 20 $(R13_LOG_DIR)/$*_classes.log; exit 1; }

# EQUIVALENCE OF RELEASE 1.3
# Its placed netlist, scan stitched and with spares, against release 1.1's RTL, in the functional mode.
.PHONY: r13-equiv-place
r13-equiv-place: SYNTH_DIR := $(R11_SYNTH_DIR)
r13-equiv-place: SYNTH_RTL = $(subst rtl/,$(R11_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
r13-equiv-place: $(R13_FLOW_DIR)/3_place.v
	$(call equiv_run,$<,$(R13_DIR)/eq_place,-placed)

# RELEASE 1.3.1
# KEEP_ZERO, made on release 1.3's final database in metal alone. The patches in eco/r131 apply after release 1.1's,
# to a copy under build/r131/src; rtl/ and tb/ stay as released.
R131_DIR := build/r131
R131_SRC := $(R131_DIR)/src
R131_PATCHES := $(sort $(wildcard eco/r131/*.patch))
$(eval $(call stamp,r131_src,$(R11_DIR)/design.json $(R131_PATCHES)))

.PHONY: r131-src r131-syn

r131-src: $(R131_DIR)/design.json

$(R131_DIR)/design.json: $(STAMP_DIR)/r131_src.hash
	rm -rf $(R131_SRC)
	mkdir -p $(R131_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/design.json $(R131_SRC)/
	for patch in $(R131_PATCHES); do patch -d $(R131_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(R131_SRC)/rtl/#g' -e 's#"tb/#"$(R131_SRC)/tb/#g' -e 's#$(R11_SRC)/#$(R131_SRC)/#g' \
	    $(R131_SRC)/design.json > $@

# SYNTHESIS OF THE PATCHED RTL
# The change's cells are mapped by hand onto spares; equivalence proves the changed layout equal to this netlist.
R131_SYNTH_DIR := $(R131_DIR)/syn
R131_SYNTH_NETLIST := $(R131_SYNTH_DIR)/$(SYNTH_TOP).v
R131_RTL = $(subst rtl/,$(R131_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
$(eval $(call stamp,r131_syn,$(R131_DIR)/design.json $(R131_PATCHES) $(SYN_INPUTS)))

r131-syn: $(R131_SYNTH_NETLIST)

$(R131_SYNTH_NETLIST): SYNTH_DIR := $(R131_SYNTH_DIR)
$(R131_SYNTH_NETLIST): SYNTH_RTL = $(R131_RTL)
$(R131_SYNTH_NETLIST): $(STAMP_DIR)/r131_syn.hash
	$(SYNTH_RUN)

# RELEASE 1.3.1 LAYOUT
# A metal-only change on release 1.3's final database: the change's cells are spares, connected by
# flow/r131_change.tcl, and only the nets whose pins changed are routed, with every other wire of release 1.3 held.
R131_FLOW_DIR := $(R131_DIR)/flow
R131_LOG_DIR := $(R131_FLOW_DIR)/logs
R131_COMMON := $(LAYOUT_COMMON) flow/read_libraries.tcl flow/r13_settings.tcl
R131_ENV = RESULTS_DIR=$(R131_FLOW_DIR) RELEASE_DIR=$(R13_FLOW_DIR) GRADE_SETTINGS=flow/r13_settings.tcl

define r131_pnr
@mkdir -p $(R131_LOG_DIR)
rm -f $@
$(R131_ENV) $(PNR_RUN) $(1) > $(R131_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(R131_LOG_DIR)/$(2).log; exit 1; }
endef

.PHONY: r131-final r131-patch

r131-patch: $(R131_FLOW_DIR)/8_1_patch.odb

$(eval $(call stamp,r131_patch,$(R13_FLOW_DIR)/final.odb $(R13_FLOW_DIR)/scan_chains.txt $(R131_COMMON) \
                                flow/r11_edit.tcl flow/r131_patch.tcl flow/r131_change.tcl))
$(R131_FLOW_DIR)/8_1_patch.odb: $(STAMP_DIR)/r131_patch.hash
	$(call r131_pnr,flow/r131_patch.tcl,8_1_patch)

$(R131_FLOW_DIR)/8_1_patch.def $(R131_FLOW_DIR)/eco_spares.txt $(R131_FLOW_DIR)/eco_unwired.txt \
$(R131_FLOW_DIR)/scan_chains.txt: $(R131_FLOW_DIR)/8_1_patch.odb

# The router works on a copy of the design read from DEF, and its wiring of the listed nets is spliced into the
# change's own DEF.
$(eval $(call stamp,r131_route,$(R131_FLOW_DIR)/8_1_patch.def $(R131_COMMON) flow/r131_route.tcl flow/def_splice.py))
$(R131_FLOW_DIR)/8_2_route.def: $(STAMP_DIR)/r131_route.hash
	$(call r131_pnr,flow/r131_route.tcl,8_2_route)
	python3 flow/def_splice.py --base $(R131_FLOW_DIR)/8_1_patch.def --routed $(R131_FLOW_DIR)/8_2_scratch.def \
	    --nets $(R131_FLOW_DIR)/eco_nets.txt --out $@ > $(R131_LOG_DIR)/8_2_splice.log 2>&1 || \
	    { tail -n 5 $(R131_LOG_DIR)/8_2_splice.log; exit 1; }

$(R131_FLOW_DIR)/eco_nets.txt: $(R131_FLOW_DIR)/8_2_route.def

# The routed database is the patched one with the listed nets' wiring read from the spliced DEF. Read back whole,
# the DEF would put the supply pins first in the database, and so in the LEF abstract.
$(eval $(call stamp,r131_routed,$(R131_FLOW_DIR)/8_1_patch.odb $(R131_FLOW_DIR)/8_2_route.def $(R131_COMMON) \
                                 flow/r131_routed.tcl))
$(R131_FLOW_DIR)/8_2_route.odb: $(STAMP_DIR)/r131_routed.hash
	$(call r131_pnr,flow/r131_routed.tcl,8_2_routed)

$(eval $(call stamp,r131_final,$(R131_FLOW_DIR)/8_2_route.odb $(FUNC_SDC) $(R131_COMMON) flow/r131_final.tcl))
$(R131_FLOW_DIR)/final.odb: $(STAMP_DIR)/r131_final.hash
	$(call r131_pnr,flow/r131_final.tcl,final)

$(R131_FLOW_DIR)/final.def $(R131_FLOW_DIR)/final.v $(R131_FLOW_DIR)/final.spef: $(R131_FLOW_DIR)/final.odb

r131-final: $(R131_FLOW_DIR)/final.odb $(MODES:%=$(R131_FLOW_DIR)/final_%.rpt) $(R131_FLOW_DIR)/final.gds

$(R131_FLOW_DIR)/final_%.rpt: $(R131_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(R131_COMMON) \
                              flow/final_timing.tcl
	@mkdir -p $(R131_LOG_DIR)
	rm -f $@
	$(R131_ENV) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(R131_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(R131_LOG_DIR)/final_$*.log; exit 1; }

$(R131_FLOW_DIR)/final.gds: $(R131_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(R131_LOG_DIR)
	$(call gds_run,$(R131_LOG_DIR))

# TIMING BEFORE AND AFTER
# Both databases timed alike: every sink of CURRENT_VERSION's gated clock net, the changed endpoints and the port
# groups, with hold at FF and setup at SS.
.PHONY: r131-timing
r131-timing: $(R131_FLOW_DIR)/timing_compare.txt

R131_TIMING_INPUTS := $(FUNC_SDC) $(R131_COMMON) flow/timing_report.tcl flow/routed_setup.tcl flow/r131_report.tcl \
                      $(R131_FLOW_DIR)/eco_spares.txt
$(R131_FLOW_DIR)/timing_before.txt: $(R13_FLOW_DIR)/final.odb $(R13_FLOW_DIR)/final.spef $(R131_TIMING_INPUTS)
	$(call r131_pnr,flow/r131_report.tcl,timing_before)

$(R131_FLOW_DIR)/timing_after.txt: $(R131_FLOW_DIR)/final.odb $(R131_FLOW_DIR)/final.spef $(R131_TIMING_INPUTS)
	$(call r131_pnr,flow/r131_report.tcl,timing_after)

$(R131_FLOW_DIR)/timing_before.txt: R131_ENV += REPORT_SIDE=before
$(R131_FLOW_DIR)/timing_after.txt: R131_ENV += REPORT_SIDE=after

$(R131_FLOW_DIR)/timing_compare.txt: $(R131_FLOW_DIR)/timing_before.txt $(R131_FLOW_DIR)/timing_after.txt
	paste -d'|' $^ | awk -F'|' '{ printf "%s   %s\n", $$1, substr($$2, 71) }' > $@

# EQUIVALENCE OF RELEASE 1.3.1
# The changed layout's netlist against the patched RTL, in the functional mode. KEEP_ZERO's flop is renamed in the
# checker's copy to the register of the patched synthesis that it stands for (eco/r131/registers.txt), and the
# spares whose every pin is tied drive nothing and are left out of the copy.
R131_EQUIV_OPTIONS := -placed -registers eco/r131/registers.txt -spares

.PHONY: r131-equiv-final
r131-equiv-final: SYNTH_DIR := $(R131_SYNTH_DIR)
r131-equiv-final: SYNTH_RTL = $(R131_RTL)
r131-equiv-final: $(R131_FLOW_DIR)/final.v eco/r131/registers.txt
	$(call equiv_run,$<,$(R131_DIR)/eq_final,$(R131_EQUIV_OPTIONS))

# Bad input: a copy of the final netlist with the nets of two inputs of the read-back spare swapped, which the
# same run must find not equal.
.PHONY: r131-equiv-final-fail
r131-equiv-final-fail: SYNTH_DIR := $(R131_SYNTH_DIR)
r131-equiv-final-fail: SYNTH_RTL = $(R131_RTL)
r131-equiv-final-fail: $(R131_FLOW_DIR)/final.v eco/r131/registers.txt tests/cases/spare_inputs_swapped.py
	mkdir -p $(R131_DIR)/eq_fail_case
	python3 tests/cases/spare_inputs_swapped.py --netlist $< --instance spare_43_oai --pins A1 B1 \
	    --out $(R131_DIR)/eq_fail_case/final.v
	$(call equiv_fail,$(R131_DIR)/eq_fail_case/final.v,$(R131_DIR)/eq_fail,$(R131_EQUIV_OPTIONS))

# COMPARE AND CONNECTED SPARES
# Every net that the change did not route or unwire is byte for byte as in release 1.3, no cell is added, and the
# layers whose wiring changed are listed, from which the release notes take the changed masks. The connected spares
# are held against the change's own list.
R131_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: r131-spares r131-checks-fail r131-picture
$(R131_FLOW_DIR)/compare.txt: $(R13_FLOW_DIR)/final.def $(R131_FLOW_DIR)/final.def $(R131_FLOW_DIR)/eco_nets.txt \
                              $(R131_FLOW_DIR)/eco_unwired.txt flow/def_compare.py flow/metal_compare.py
	: > $(R131_DIR)/no_cells.txt
	python3 flow/def_compare.py --start $(R13_FLOW_DIR)/final.def --final $(R131_FLOW_DIR)/final.def \
	    --cells $(R131_DIR)/no_cells.txt --nets $(R131_FLOW_DIR)/eco_nets.txt $(R131_FLOW_DIR)/eco_unwired.txt \
	    > $@.new || { cat $@.new; exit 1; }
	python3 flow/metal_compare.py --start $(R13_FLOW_DIR)/final.def --final $(R131_FLOW_DIR)/final.def \
	    --nets $(R131_FLOW_DIR)/eco_nets.txt $(R131_FLOW_DIR)/eco_unwired.txt --tech-lef $(R131_TECH_LEF) \
	    >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

r131-spares: $(R131_FLOW_DIR)/final.def $(R131_FLOW_DIR)/eco_spares.txt
	python3 scripts/spare_connections.py --start $(R13_FLOW_DIR)/final.def --final $< \
	    --list $(R131_FLOW_DIR)/eco_spares.txt

# Bad inputs: the list of connected spares without its first entry, and the list of routed nets without its first
# (every unwired net is also routed, so the list of unwired nets is left out).
r131-checks-fail: $(R131_FLOW_DIR)/compare.txt
	tail -n +2 $(R131_FLOW_DIR)/eco_spares.txt > $(R131_DIR)/eco_spares_short.txt
	scripts/expect_fail.sh "connected spare $$(head -n 1 $(R131_FLOW_DIR)/eco_spares.txt | cut -d' ' -f1) is not in" \
	    python3 scripts/spare_connections.py --start $(R13_FLOW_DIR)/final.def --final $(R131_FLOW_DIR)/final.def \
	    --list $(R131_DIR)/eco_spares_short.txt
	tail -n +2 $(R131_FLOW_DIR)/eco_nets.txt > $(R131_DIR)/eco_nets_short.txt
	scripts/expect_fail.sh "nets not routed by the ECO differ, such as $$(head -n 1 $(R131_FLOW_DIR)/eco_nets.txt)" \
	    python3 flow/def_compare.py --start $(R13_FLOW_DIR)/final.def --final $(R131_FLOW_DIR)/final.def \
	    --cells $(R131_DIR)/no_cells.txt --nets $(R131_DIR)/eco_nets_short.txt

# PICTURES
# Release 1.3's spare clusters circled on its final layout, and release 1.3.1's connected spares and rerouted nets.
$(R13_FLOW_DIR)/spare_markers.txt: $(R13_FLOW_DIR)/spares.txt
	awk 'NR > 1 { print $$1 "_tielo" }' $< > $@

$(R131_FLOW_DIR)/final.png: $(R131_FLOW_DIR)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(R131_LOG_DIR)/final_image.log 2>&1

r131-picture: $(R13_FLOW_DIR)/final.png $(R13_FLOW_DIR)/spare_markers.txt $(R131_FLOW_DIR)/final.png \
              $(R131_FLOW_DIR)/compare.txt flow/eco_picture.py
	: > $(R13_DIR)/no_nets.txt
	python3 flow/eco_picture.py --def $(R13_FLOW_DIR)/final.def --image $(R13_FLOW_DIR)/final.png \
	    --cells $(R13_FLOW_DIR)/spare_markers.txt --nets $(R13_DIR)/no_nets.txt --out runs/img/r13_spares.png
	awk '{ print $$1 }' $(R131_FLOW_DIR)/eco_spares.txt > $(R131_DIR)/eco_spare_names.txt
	python3 flow/eco_picture.py --def $(R131_FLOW_DIR)/final.def --image $(R131_FLOW_DIR)/final.png \
	    --cells $(R131_DIR)/eco_spare_names.txt --nets $(R131_FLOW_DIR)/eco_nets.txt --out runs/img/r131_eco.png

# BENCH ON RELEASE 1.1'S RTL
# The bench of release 1.3.1 on release 1.1's RTL, with release 1.1's patches and then the bench's own from eco/r131.
# Release 1.1 ignores KEEP_ZERO and culls every zero-area copy, so the KEEP_ZERO run must fail on the first round
# of kept copies.
R131_FAIL_DIR := $(R131_DIR)/bench_on_1.1
R131_BENCH_PATCHES := $(filter-out eco/r131/rtl.patch,$(R131_PATCHES))

.PHONY: r131-bench-fail sim-zero-product sim-zero-product-fail sim-zero-product-stimulus-fail
r131-bench-fail:
	rm -rf $(R131_FAIL_DIR)
	mkdir -p $(R131_FAIL_DIR)
	cp -r rtl tb design.json $(R131_FAIL_DIR)/
	for patch in $(R11_PATCHES) $(R131_BENCH_PATCHES); do \
	    patch -d $(R131_FAIL_DIR) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(R131_FAIL_DIR) && $(BENCH_ENV) $(CURDIR)/scripts/expect_fail.sh \
	    "on view 0, a zero-area copy kept by KEEP_ZERO, missing or changed" \
	    $(OWN_PYTHON) $(CURDIR)/scripts/bench_runs.py --options '' --seeds 1 --run +test=keep_zero --work runs

# ZERO PRODUCTS ON A ROUNDING TIE
# tests/bench/vmc_zero_product_tb.sv sends vertices with x and y at +0 and -0 into views whose offsets lie on a
# rounding tie of the snap, and compares every record with the model. It is an extra bench of the sign-off
# configuration, since the locked bench sends no such copy. These targets run it in the simulator on release 1.0's
# RTL and on release 1.3.1's (the function of release 1.4), at 1.0 ns and 833 ps, always with release 1.0's packages
# of the model and stimulus.
ZERO_PRODUCT_BENCH := --bench-top vmc_zero_product_tb \
                      --bench-files $(CURDIR)/tb/vmc_model_pkg.sv $(CURDIR)/tb/vmc_tb_stim_pkg.sv \
                                    $(CURDIR)/tests/bench/vmc_zero_product_tb.sv
ZERO_PRODUCT_RUNS := --seeds 1 --run +period_ns=1.0 --run +period_ns=0.833
ZERO_PRODUCT_DIR := $(BENCH_DIR)/zero_product

sim-zero-product: $(R131_DIR)/design.json
	$(BENCH_ENV) $(OWN_PYTHON) scripts/bench_runs.py --options '' $(ZERO_PRODUCT_RUNS) $(ZERO_PRODUCT_BENCH) \
	    --work $(ZERO_PRODUCT_DIR)/r10
	cd $(R131_SRC) && $(BENCH_ENV) $(OWN_PYTHON) $(CURDIR)/scripts/bench_runs.py --options '' $(ZERO_PRODUCT_RUNS) \
	    $(ZERO_PRODUCT_BENCH) --work $(CURDIR)/$(ZERO_PRODUCT_DIR)/r131

# The viewport's zero product set to all ones in place of all zeros adds -1 or +1 in the frame's lowest bit, which
# the snap shows only where the offset lies on a rounding tie. The bench must fail on its first primitive, on both
# RTLs.
ZERO_PRODUCT_PATCH := $(CURDIR)/tests/cases/zero_product_ones.patch
ZERO_PRODUCT_FAIL := record of handle 0400 on view 0

sim-zero-product-fail: $(R131_DIR)/design.json
	$(BENCH_ENV) scripts/expect_fail.sh "$(ZERO_PRODUCT_FAIL)" $(OWN_PYTHON) scripts/bench_runs.py --options '' \
	    $(ZERO_PRODUCT_RUNS) $(ZERO_PRODUCT_BENCH) --patch $(ZERO_PRODUCT_PATCH) --work $(OWN_CASES)/zero_product/r10
	cd $(R131_SRC) && $(BENCH_ENV) $(CURDIR)/scripts/expect_fail.sh "$(ZERO_PRODUCT_FAIL)" $(OWN_PYTHON) \
	    $(CURDIR)/scripts/bench_runs.py --options '' $(ZERO_PRODUCT_RUNS) $(ZERO_PRODUCT_BENCH) \
	    --patch $(ZERO_PRODUCT_PATCH) --work $(CURDIR)/$(OWN_CASES)/zero_product/r131

# The bench's own stimulus check: view 0's x offset moved a quarter step, off the tie, must stop the run.
sim-zero-product-stimulus-fail:
	mkdir -p $(OWN_CASES)/zero_product
	sed -f tests/cases/zero_product_off_tie.sed tests/bench/vmc_zero_product_tb.sv \
	    > $(OWN_CASES)/zero_product/off_tie_tb.sv
	$(BENCH_ENV) scripts/expect_fail.sh "stimulus: view 0 x offset 44700080 is not half a step" $(OWN_PYTHON) \
	    scripts/bench_runs.py --options '' --seeds 1 --run +period_ns=1.0 --bench-top vmc_zero_product_tb \
	    --bench-files tb/vmc_model_pkg.sv tb/vmc_tb_stim_pkg.sv $(OWN_CASES)/zero_product/off_tie_tb.sv \
	    --work $(OWN_CASES)/zero_product/off_tie

# SIGN-OFF OF RELEASES 1.3 AND 1.3.1
.PHONY: signoff-r13 signoff-r131
signoff-r13: r13-final
	signoff run signoff/bushtit_vmc_r13.toml $(SIGNOFF_FLAGS)
	$(MAKE) r13-own-checks

# The change's own checks come first: the DEF compare, the connected spares and the timing before and after.
signoff-r131: $(R131_DIR)/design.json $(R131_SYNTH_NETLIST) r131-final $(R131_FLOW_DIR)/compare.txt r131-timing
	$(MAKE) r131-spares
	signoff run signoff/bushtit_vmc_r131.toml $(SIGNOFF_FLAGS)
	$(MAKE) r131-own-checks

# RELEASE 1.4
# Release 1.3.1's function with less power, laid out again on release 1.3's floorplan and spare rules. Its RTL is
# release 1.3.1's patched RTL with the patches in eco/r14 on top, in a copy under build/r14/src.
R14_DIR := build/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES := $(sort $(wildcard eco/r14/*.patch))
$(eval $(call stamp,r14_src,$(R131_DIR)/design.json $(R14_PATCHES)))

.PHONY: r14-src
r14-src: $(R14_DIR)/design.json

$(R14_DIR)/design.json: $(STAMP_DIR)/r14_src.hash
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(R131_SRC)/rtl $(R131_SRC)/tb $(R131_SRC)/design.json $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -d $(R14_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#$(R131_SRC)/#$(R14_SRC)/#g' $(R131_DIR)/design.json > $@

# RELEASE 1.4 LAYOUT
# Release 1.3's floorplan and spare rules with release 1.3.1's synthesis, and two stages of power recovery: one after
# the tree and one after the ECO on the routed layout.
R14_FLOW_DIR := $(R14_DIR)/flow
R14_LOG_DIR := $(R14_FLOW_DIR)/logs
R14_COMMON := $(LAYOUT_COMMON) flow/read_libraries.tcl flow/r13_settings.tcl flow/r14_settings.tcl
R14_ENV = RESULTS_DIR=$(R14_FLOW_DIR) GRADE_SETTINGS=flow/r14_settings.tcl NETLIST=$(R131_SYNTH_NETLIST)
R14_GDS_CELLS := $(GDS_CELLS) $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
R14_GDS_LEFS := $(GDS_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: r14-floorplan r14-place r14-cts r14-power r14-route r14-eco r14-final

define r14_pnr
@mkdir -p $(R14_LOG_DIR)
rm -f $@
$(R14_ENV) $(PNR_RUN) $(1) > $(R14_LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(R14_LOG_DIR)/$(2).log; exit 1; }
endef

$(eval $(call stamp,r14_reference,$(FLOW_DIR)/final.def $(R14_COMMON) flow/r12_reference.tcl))
$(R14_FLOW_DIR)/reference.tcl: $(STAMP_DIR)/r14_reference.hash
	$(call r14_pnr,flow/r12_reference.tcl,1_reference)

$(R14_FLOW_DIR)/reference.tcl: R14_ENV += REFERENCE_DEF=$(FLOW_DIR)/final.def REFERENCE_TCL=$(R14_FLOW_DIR)/reference.tcl

R14_FLOORPLAN_INPUTS := $(R131_SYNTH_NETLIST) $(R14_FLOW_DIR)/reference.tcl $(R14_COMMON) flow/r12_floorplan.tcl \
                        flow/macros.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl
$(eval $(call stamp,r14_floorplan,$(R14_FLOORPLAN_INPUTS)))

r14-floorplan: $(R14_FLOW_DIR)/2_floorplan.odb

$(R14_FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/r14_floorplan.hash
	$(call r14_pnr,flow/r12_floorplan.tcl,2_floorplan)

$(R14_FLOW_DIR)/2_floorplan.odb: R14_ENV += REFERENCE_TCL=$(R14_FLOW_DIR)/reference.tcl
$(R14_FLOW_DIR)/2_1_floorplan.def: $(R14_FLOW_DIR)/2_floorplan.odb

$(eval $(call stamp,r14_place,$(R14_FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(R14_COMMON) flow/r13_place.tcl \
                                flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl))

r14-place: $(R14_FLOW_DIR)/3_place.odb

$(R14_FLOW_DIR)/3_place.odb: $(STAMP_DIR)/r14_place.hash
	$(call r14_pnr,flow/r13_place.tcl,3_place)

$(R14_FLOW_DIR)/3_place.def $(R14_FLOW_DIR)/3_place.v $(R14_FLOW_DIR)/scan_chains.txt \
$(R14_FLOW_DIR)/spares.txt: $(R14_FLOW_DIR)/3_place.odb

$(eval $(call stamp,r14_cts,$(R14_FLOW_DIR)/3_place.odb $(FUNC_SDC) $(R14_COMMON) flow/cts.tcl))

r14-cts: $(R14_FLOW_DIR)/4_cts.odb

$(R14_FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/r14_cts.hash
	$(call r14_pnr,flow/cts.tcl,4_cts)

$(eval $(call stamp,r14_power,$(R14_FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(R14_COMMON) flow/r14_power.tcl \
                                flow/recovery.tcl flow/routed_setup.tcl))

r14-power: $(R14_FLOW_DIR)/4_1_power.odb

$(R14_FLOW_DIR)/4_1_power.odb: $(STAMP_DIR)/r14_power.hash
	$(call r14_pnr,flow/r14_power.tcl,4_1_power)

$(eval $(call stamp,r14_route,$(R14_FLOW_DIR)/4_1_power.odb $(FUNC_SDC) $(R14_COMMON) flow/route.tcl $(ROUTED_STEPS) \
                                $(PNR_ROUTE_CHECKS)))

r14-route: $(R14_FLOW_DIR)/5_route.odb

$(R14_FLOW_DIR)/5_route.odb: $(STAMP_DIR)/r14_route.hash
	$(call r14_pnr,flow/route.tcl,5_route)

$(R14_FLOW_DIR)/5_route.def $(R14_FLOW_DIR)/5_route.spef: $(R14_FLOW_DIR)/5_route.odb

$(eval $(call stamp,r14_eco,$(R14_FLOW_DIR)/5_route.odb $(R14_FLOW_DIR)/5_route.spef $(FUNC_SDC) $(R14_COMMON) \
                              flow/eco.tcl $(ROUTED_STEPS) $(PNR_ROUTE_CHECKS)))

r14-eco: $(R14_FLOW_DIR)/6_eco.odb

$(R14_FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/r14_eco.hash
	$(call r14_pnr,flow/eco.tcl,6_eco)

$(R14_FLOW_DIR)/6_eco.spef: $(R14_FLOW_DIR)/6_eco.odb

$(eval $(call stamp,r14_eco_power,$(R14_FLOW_DIR)/6_eco.odb $(R14_FLOW_DIR)/6_eco.spef $(FUNC_SDC) $(R14_COMMON) \
                                    flow/r14_eco_power.tcl flow/recovery.tcl flow/routed_setup.tcl))

$(R14_FLOW_DIR)/6_1_power.odb: $(STAMP_DIR)/r14_eco_power.hash
	$(call r14_pnr,flow/r14_eco_power.tcl,6_1_power)

$(eval $(call stamp,r14_final,$(R14_FLOW_DIR)/6_1_power.odb $(FUNC_SDC) $(R14_COMMON) flow/final.tcl))

r14-final: $(R14_FLOW_DIR)/final.odb $(MODES:%=$(R14_FLOW_DIR)/final_%.rpt) $(R14_FLOW_DIR)/final.gds \
           $(R14_FLOW_DIR)/final.png

$(R14_FLOW_DIR)/final.odb: $(STAMP_DIR)/r14_final.hash
	$(call r14_pnr,flow/final.tcl,final)

$(R14_FLOW_DIR)/final.def $(R14_FLOW_DIR)/final.v $(R14_FLOW_DIR)/final.spef: $(R14_FLOW_DIR)/final.odb

$(R14_FLOW_DIR)/final_%.rpt: $(R14_FLOW_DIR)/final.odb constraints/bushtit_vmc_%.sdc $(R14_COMMON) flow/final_timing.tcl
	@mkdir -p $(R14_LOG_DIR)
	rm -f $@
	$(R14_ENV) MODE=$* $(PNR_RUN) flow/final_timing.tcl > $(R14_LOG_DIR)/final_$*.log 2>&1 || \
	    { tail -n 40 $(R14_LOG_DIR)/final_$*.log; exit 1; }

$(R14_FLOW_DIR)/final.gds: GDS_CELLS := $(R14_GDS_CELLS)
$(R14_FLOW_DIR)/final.gds: GDS_LEFS := $(R14_GDS_LEFS)
$(R14_FLOW_DIR)/final.gds: $(R14_FLOW_DIR)/final.def flow/gds.py
	@mkdir -p $(R14_LOG_DIR)
	$(call gds_run,$(R14_LOG_DIR))

$(R14_FLOW_DIR)/%.png: $(R14_FLOW_DIR)/%.def flow/image.tcl
	@mkdir -p $(R14_LOG_DIR)
	$(R14_CHECK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl \
	    > $(R14_LOG_DIR)/$*_image.log 2>&1

# TRACE COMPARE
# Release 1.3.1's RTL and release 1.4's run the same stimulus side by side, each writing a trace of the top's ports,
# and every port is compared just before and just after each edge of both clocks. The stimulus is every run that
# release 1.3.1's description lists, on its bench, and the cases of design review row P4 in tests/trace.
TRACE_DIR := $(R14_DIR)/trace
TRACE_ENV = SIM_CMD='$(SIM_TRACE_RUN)' SIM_TOP_FLAGS='$(SIM_TOP_FLAGS)'
TRACE_RUNS = $(OWN_PYTHON) scripts/trace_runs.py --reference $(R131_DIR)/design.json --candidate $(R14_DIR)/design.json
TRACE_CASES := reset_alone version_switch

.PHONY: r14-trace r14-trace-fail

r14-trace: $(R131_DIR)/design.json $(R14_DIR)/design.json
	$(TRACE_ENV) $(TRACE_RUNS) --bench $(addprefix --case ,$(TRACE_CASES)) --work $(TRACE_DIR)/runs

# Bad inputs. The first two are patches on a copy of release 1.4's RTL: rast_valid one cycle late, which the bench
# itself lets pass, and the view-state word loaded only when the read address changes, which each P4 case must
# catch. A bench run of a test that does not exist must fail on its log. The rest are traces spoilt from a good
# one: cut in half, without an edge, with a port renamed, or missing.
TRACE_FAIL_DIR := $(TRACE_DIR)/fail
TRACE_GOOD := $(TRACE_FAIL_DIR)/rast_valid_late/workload/reference.vcd
TRACE_COMPARE = $(OWN_PYTHON) scripts/trace_compare.py --reference $(TRACE_GOOD) --top-rtl $(R14_SRC)/rtl/bushtit_vmc.sv

r14-trace-fail: $(R131_DIR)/design.json $(R14_DIR)/design.json
	$(TRACE_ENV) scripts/expect_fail.sh "first difference at rast_valid" $(TRACE_RUNS) --run +test=workload \
	    --candidate-patch tests/cases/rast_valid_late.patch --work $(TRACE_FAIL_DIR)/rast_valid_late
	$(TRACE_ENV) scripts/expect_fail.sh "reset_alone: view 5 record made from the replaced word" $(TRACE_RUNS) \
	    --case reset_alone --candidate-patch tests/cases/vstate_held_address.patch \
	    --work $(TRACE_FAIL_DIR)/held_address_reset_alone
	$(TRACE_ENV) scripts/expect_fail.sh "version_switch: view 5 record made from the replaced word" $(TRACE_RUNS) \
	    --case version_switch --candidate-patch tests/cases/vstate_held_address.patch \
	    --work $(TRACE_FAIL_DIR)/held_address_version_switch
	$(TRACE_ENV) scripts/expect_fail.sh "nonesuch on the reference: exit code 0, no BENCH PASS" $(TRACE_RUNS) \
	    --run +test=nonesuch --work $(TRACE_FAIL_DIR)/no_test
	head -n $$(( $$(wc -l < $(TRACE_GOOD)) / 2 )) $(TRACE_GOOD) > $(TRACE_FAIL_DIR)/cut.vcd
	scripts/expect_fail.sh "short trace" $(TRACE_COMPARE) --candidate $(TRACE_FAIL_DIR)/cut.vcd \
	    --work $(TRACE_FAIL_DIR)/cut
	awk '/^#/ && ++times == 2 { exit } { print }' $(TRACE_GOOD) > $(TRACE_FAIL_DIR)/no_edges.vcd
	echo '#5000000' >> $(TRACE_FAIL_DIR)/no_edges.vcd
	scripts/expect_fail.sh "candidate trace has 0 rising edges of core_clk" $(TRACE_COMPARE) \
	    --candidate $(TRACE_FAIL_DIR)/no_edges.vcd --work $(TRACE_FAIL_DIR)/no_edges
	sed 's/ scan_out \[7:0\]/ scan_spare [7:0]/' $(TRACE_GOOD) > $(TRACE_FAIL_DIR)/port_renamed.vcd
	scripts/expect_fail.sh "candidate trace lacks ports: scan_out" $(TRACE_COMPARE) \
	    --candidate $(TRACE_FAIL_DIR)/port_renamed.vcd --work $(TRACE_FAIL_DIR)/port_renamed
	rm -f $(TRACE_FAIL_DIR)/missing.vcd
	scripts/expect_fail.sh "missing or empty: $(TRACE_FAIL_DIR)/missing.vcd" $(TRACE_COMPARE) \
	    --candidate $(TRACE_FAIL_DIR)/missing.vcd --work $(TRACE_FAIL_DIR)/missing

# EQUIVALENCE OF RELEASE 1.4
# The placed and final netlists against release 1.4's RTL (release 1.3.1's patched RTL, eco/r14 being empty), in the
# functional mode, with release 1.3.1's synthesis guiding the search and the RVT Liberty read beside LVT and SLVT.
# The spares of release 1.4 are all unconnected, so the final netlist's copy leaves out those whose every pin is tied.
R14_RTL = $(subst rtl/,$(R14_SRC)/rtl/,$(filter rtl/%,$(SYN_INPUTS)))
R14_EQUIV_OPTIONS := -placed -rvt -spares

.PHONY: r14-equiv-place r14-equiv-final r14-equiv-final-fail
r14-equiv-place: SYNTH_DIR := $(R131_SYNTH_DIR)
r14-equiv-place: SYNTH_RTL = $(R14_RTL)
r14-equiv-place: $(R14_FLOW_DIR)/3_place.v $(R14_DIR)/design.json
	$(call equiv_run,$<,$(R14_DIR)/eq_place,$(R14_EQUIV_OPTIONS))

r14-equiv-final: SYNTH_DIR := $(R131_SYNTH_DIR)
r14-equiv-final: SYNTH_RTL = $(R14_RTL)
r14-equiv-final: $(R14_FLOW_DIR)/final.v $(R14_DIR)/design.json
	$(call equiv_run,$<,$(R14_DIR)/eq_final,$(R14_EQUIV_OPTIONS))

# Bad input: a copy of the final netlist with the nets on two inputs of one RVT gate swapped (A2 and B of the AOI21
# that drives read data bit 4 into the bridge), which the same run must find not equal.
R14_EQUIV_FAIL_CELL ?= _082790_
R14_EQUIV_FAIL_PINS ?= A2 B
r14-equiv-final-fail: SYNTH_DIR := $(R131_SYNTH_DIR)
r14-equiv-final-fail: SYNTH_RTL = $(R14_RTL)
r14-equiv-final-fail: $(R14_FLOW_DIR)/final.v $(R14_DIR)/design.json tests/cases/spare_inputs_swapped.py
	mkdir -p $(R14_DIR)/eq_fail_case
	python3 tests/cases/spare_inputs_swapped.py --netlist $< --instance $(R14_EQUIV_FAIL_CELL) \
	    --pins $(R14_EQUIV_FAIL_PINS) --out $(R14_DIR)/eq_fail_case/final.v
	$(call equiv_fail,$(R14_DIR)/eq_fail_case/final.v,$(R14_DIR)/eq_fail,$(R14_EQUIV_OPTIONS))

# POWER BREAKDOWN
# Standard-cell power by class, unit and threshold voltage in the three power runs, from the power check's activity.
.PHONY: r131-breakdown r14-breakdown
r131-breakdown:
	$(MAKE) --no-print-directory own-power OWN_DESIGN=build/r131/design.json OWN_DIR=build/r131/own OWN_STAGE=final \
	    OWN_NETLIST=$(R131_FLOW_DIR)/final.v OWN_DEF=$(R131_FLOW_DIR)/final.def OWN_SPEF=$(R131_FLOW_DIR)/final.spef
	$(OWN_ENV) $(OWN_PYTHON) scripts/power_breakdown.py --netlist $(R131_FLOW_DIR)/final.v \
	    --def $(R131_FLOW_DIR)/final.def --spef $(R131_FLOW_DIR)/final.spef --activity build/r131/own/power \
	    --work build/r131/own/breakdown

r14-breakdown: $(R14_DIR)/design.json $(R14_FLOW_DIR)/final.def
	$(R14_CHECK_ENV) $(MAKE) --no-print-directory own-power OWN_DESIGN=$(R14_DIR)/design.json OWN_DIR=$(R14_DIR)/own OWN_STAGE=final \
	    OWN_NETLIST=$(R14_FLOW_DIR)/final.v OWN_DEF=$(R14_FLOW_DIR)/final.def OWN_SPEF=$(R14_FLOW_DIR)/final.spef
	$(R14_CHECK_ENV) $(OWN_ENV) $(OWN_PYTHON) scripts/power_breakdown.py \
	    --netlist $(R14_FLOW_DIR)/final.v --def $(R14_FLOW_DIR)/final.def --spef $(R14_FLOW_DIR)/final.spef \
	    --activity $(R14_DIR)/own/power --work $(R14_DIR)/own/breakdown

# The README's picture of release 1.4's final layout, 560 pixels wide in 128 colours to stay under 150 KB.
.PHONY: r14-picture
r14-picture: $(R14_FLOW_DIR)/final.png
	convert $< -resize 560x -strip -colors 128 runs/img/r14_final.png

# VT SHARES
# Standard cells by flavour in release 1.4's stage databases, before and after each power recovery stage, and in
# release 1.3.1's final database.
R14_VT_STAGES := 4_cts 4_1_power 6_eco 6_1_power final
.PHONY: r14-vt-shares
r14-vt-shares: $(R14_FLOW_DIR)/final.odb $(R131_FLOW_DIR)/final.odb
	@for db in $(R131_FLOW_DIR)/final.odb $(R14_VT_STAGES:%=$(R14_FLOW_DIR)/%.odb); do \
	    echo "$$db"; VT_DB=$$db $(PNR_RUN) scripts/vt_shares.tcl 2>&1 | grep "^vt shares" || exit 1; \
	done

# SIGN-OFF OF RELEASE 1.4
.PHONY: signoff-r14
signoff-r14: $(R14_DIR)/design.json r14-final
	signoff run signoff/bushtit_vmc_r14.toml $(SIGNOFF_FLAGS)
	$(MAKE) r14-own-checks
