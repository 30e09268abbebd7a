# Tool commands of the flow

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# Place and route scripts
PNR := laypnr
run_pnr = $(PNR) -threads $(THREADS) -exit $(1)
PNR_HOOKS := tools/pnr_hooks.tcl
run_pnr_threads = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(2) -exit $(1)

# Log lines of a place and route run whose constraints name nothing
pnr_unmatched = grep -E '\[WARNING STA-(0363|0364|0365|0366|0367|0471)\]'

# Simulation
SIM := poppy
run_simulation = $(SIM) sim -f $(1) --top $(2) --seed $(3)
# Netlists run on the kit's functional cell and SRAM models without timing.
simulate_models = $(call run_simulation,$(1),$(2),$(3)) --threads $(THREADS) -nospecify +define+FUNCTIONAL

# Testbench runs from RTL in four states, with the kit's models as libraries
run_bench = $(SIM) sim $(addprefix -v ,$(BENCH_MODELS)) -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
	$(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck_job.py
write_equivalence_job = python3 $(EQUIV_JOB) --design $(1) --netlist $(2) --stages $(3) --folder $(4) --threads $(THREADS) --libs $(5)
run_equivalence = (cd $$(realpath $(1)) && $(EQUIV) --config job.yaml)
EQUIV_ECO_JOB := tools/eqcheck_eco_job.py
write_eco_equivalence_job = python3 $(EQUIV_ECO_JOB) --base $(1) --eco $(2) --folder $(3) --threads $(THREADS) --libs $(4)

# Commands of this folder that a whole run needs
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)
