# TOOLS
SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
SIMULATION_TOOL  ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# SYNTHESIS
# Settings come from the environment that flow.mk exports.
synthesis_command = $(SYNTHESIS_TOOL) tools/synth.tcl

# LAYOUT
# $(call layout_command,SCRIPT): one run of an OpenROAD-style Tcl script, thread count pinned so runs repeat.
# The layout scripts call the tool's own commands through the procs of the hooks file.
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_HOOKS
layout_command = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1)

# SIMULATION
# $(call simulation_command,FILE_LIST,TOP,SEED): compile and run a testbench in four states.
simulation_command = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3)
# $(call verilator_command,OPTIONS): the same testbench under Verilator's options.
verilator_command = $(SIMULATION_TOOL) verilate $(1)

# EQUIVALENCE
# $(call reference_command,TOP,OUTPUT,FILES): the RTL as a flat word-level reference.
reference_command = $(SYNTHESIS_TOOL) ref --top $(1) -o $(2) $(3)
# $(call equivalence_command,JOB): prove a netlist against that reference.
equivalence_command = $(EQUIVALENCE_TOOL) --config $(1)

# VERSIONS
# A stage is redone when its tool's version changes.
synthesis_version = $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1)
layout_version = $(shell $(LAYOUT_TOOL) --version 2>&1 | head -1)
