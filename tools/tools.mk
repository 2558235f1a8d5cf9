# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_TOP     ?= bushtit_vmc
SYNTH_DIR     ?= build/syn
SYNTH_SDC     ?= constraints/bushtit_vmc_func.sdc
# Packages first, vmc_pkg ahead of those that import it.
SYNTH_RTL     ?= rtl/vmc_pkg.sv $(filter-out rtl/vmc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST  = $(SYNTH_DIR)/$(SYNTH_TOP).v

# The run record turns a failed SDC command into a failed run. Such a run still writes the netlist, which is
# removed so that make does not take it as up to date.
SYNTH_CMD = $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) \
            $(SYNTH_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL)
SYNTH_RUN = mkdir -p $(SYNTH_DIR) && \
            { $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || \
              { rm -f $(SYNTH_NETLIST); tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; }

# UNITS KEPT APART
# The same synthesis with the modules in SYNTH_UNITS kept as they are written, for the size report by unit.
SYNTH_UNITS_DIR ?= build/syn_units
SYNTH_UNITS_NETLIST = $(SYNTH_UNITS_DIR)/$(SYNTH_TOP).v
SYNTH_UNITS_RUN = mkdir -p $(SYNTH_UNITS_DIR) && \
                  { SYNTH_KEEP='$(SYNTH_UNITS)' $(SYNTH) --run-record $(SYNTH_UNITS_DIR)/synth.run.json \
                    $(SYNTH_SCRIPT) $(SYNTH_TOP) $(SYNTH_UNITS_DIR) $(SYNTH_SDC) $(SYNTH_RTL) \
                    > $(SYNTH_UNITS_DIR)/synth.log 2>&1 || \
                    { rm -f $(SYNTH_UNITS_NETLIST); tail -n 40 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }; }

# EQUIVALENCE
# The job folder is resolved past the build link, since the checker refuses paths through one.
EQUIV            := eqcheck
EQUIV_JOB        := tclsh tools/equiv_job.tcl
EQUIV_SYNTH_DIR  ?= $(SYNTH_DIR)/eq
EQUIV_PLACED_DIR ?= build/flow/eq
EQUIV_PLACED_NETLIST ?= build/flow/3_place.v

# $(call equiv_run,NETLIST,JOB_DIR,OPTIONS) writes the job, runs it and stops with the verdict unless it passes.
equiv_run = $(EQUIV_JOB) $(3) -netlist $(1) -stages $(SYNTH_DIR)/stages -work $(2) $(SYNTH_RTL) && \
            { (cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1) || \
              { tail -n 5 $(2)/run.log; exit 1; }; }

# $(call equiv_fail,NETLIST,JOB_DIR,OPTIONS) runs the same job on a netlist with a known fault and passes only if the
# checker finds a difference (exit 1). No answer (exit 2) or a refused job stops the build.
equiv_fail = $(EQUIV_JOB) $(3) -netlist $(1) -stages $(SYNTH_DIR)/stages -work $(2) $(SYNTH_RTL) && \
             { (cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; tail -n 2 $(2)/run.log; \
               if [ $$status -ne 1 ]; then echo "expected a difference (exit 1), the checker gave exit $$status"; exit 1; fi; \
               echo "failed as expected: the checker found a difference"; }
EQUIV_SYNTH_RUN  = $(call equiv_run,$(SYNTH_NETLIST),$(EQUIV_SYNTH_DIR))
EQUIV_PLACED_RUN = $(call equiv_run,$(EQUIV_PLACED_NETLIST),$(EQUIV_PLACED_DIR),-placed)

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl.
PNR       := laypnr
PNR_FLAGS := -no_init -no_splash -threads 4 -exit
PNR_RUN    = $(PNR) $(PNR_FLAGS)

# Hold repair at global route and in the ECO pads only the endpoints that miss the margin; without this it also pads
# endpoints that already meet it, up to an area budget. Read by flow/route.tcl and flow/eco.tcl.
export PNR_HOLD_OPTIONS := -hold_missed_only

# SIMULATION
SIM       := poppy
SIM_SEED  ?= 1
SIM_RUN    = $(SIM) sim --threads 4 --seed $(SIM_SEED)

# Netlists run without cell delays. The other options are templates that the checks in scripts/ fill in:
# {top} is the top module, {file} an output file, {scope} an instance path and {from} a time in ticks of 1 ps.
SIM_NETLIST_FLAGS := -nospecify
SIM_TOP_FLAGS     := --top {top}
SIM_SAIF_FLAGS    := --activity {file} --activity-scope {scope} --activity-from {from}
SIM_VCD_FLAGS     := -vcd {file}

# Trace compares run two simulations side by side, one for each RTL, so each takes two threads.
SIM_TRACE_RUN  = $(SIM) sim --threads 2 --seed $(SIM_SEED)

# Bench runs outside sign-off, filled in by scripts/bench_runs.py with {seed} and {design}, the design's top.
# A random start runs the design in two states, so every flop, latch and memory word below the top takes a value
# drawn from the seed instead of X. The bench keeps its four states.
SIM_RANDOM_START_FLAGS := --two-state=random:{seed} --two-state-module {design}

# Synchronizer delay: VMC_SYNC_JITTER is defined to the seed, and each change through vmc_sync may reach its output
# one edge late.
SIM_SYNC_JITTER_FLAGS := -D VMC_SYNC_JITTER={seed}

# Checks of the router's own, sourced by flow/route.tcl and flow/eco.tcl after detailed routing.
export PNR_ROUTE_CHECKS := tools/route_checks.tcl
