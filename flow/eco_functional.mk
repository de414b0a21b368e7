# SETTINGS
# flow/flow.mk must be included first, for its stamps, stages and tool commands. The functional ECO starts
# from the signed-off layout in ECO_BASE, which these rules read and never rebuild.
ECO_BASE        ?= build/flow
ECO_BUILD       ?= build/eco
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_PREFIX      ?= eco_
ECO_FLOW        := $(ECO_BUILD)/flow
ECO_SOURCES     := $(ECO_BUILD)/src
ECO_BENCH_ONLY  := $(ECO_BUILD)/bench_only

.PHONY: eco-sources eco-synth eco-functional eco-repair eco-gds

# $(call eco_stage,NAME,COMMAND): run_stage with its log in the ECO's flow folder, whatever FLOW_BUILD is.
eco_stage = $(let FLOW_BUILD,$(ECO_FLOW),$(call run_stage,$(1),$(2)))

# flow.mk on the patched copy. The design files are given on the command line because the calling make
# exports those of the unpatched design. The sub-make never sees the ECO's own layout files as its
# targets: those it would rebuild as a new layout from the ECO netlist.
eco_design_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCES)/design.json"))["files"]))')
eco_make = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_SOURCES)/design.json \
	DESIGN_FILES="$(eco_design_files)"

# SOURCES
# The copy with both patches is the design that the ECO implements; the copy with the bench patch alone
# runs the new bench on the unchanged RTL.
ECO_SOURCE_INPUTS = design.json scripts/eco_sources.py $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH) \
	$(shell python3 -c 'import json, pathlib; d = json.load(open("design.json")); b = d["bench"]; \
	    names = d["files"] + d["inc"] + b["files"] + b["inc"]; \
	    names += [str(p) for n in b["data"] for p in sorted(pathlib.Path(n).rglob("*")) if p.is_file()]; \
	    print(" ".join(names))')

$(ECO_BUILD)/stamps/sources: design.json scripts/eco_sources.py $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH) FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),$(ECO_BENCH_PATCH) $(ECO_RTL_PATCH))

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/stamps/sources
	$(call eco_stage,eco_sources,python3 scripts/eco_sources.py --out $(ECO_SOURCES) \
	    --patch $(ECO_BENCH_PATCH) --patch $(ECO_RTL_PATCH))

$(ECO_BENCH_ONLY)/design.json: $(ECO_BUILD)/stamps/sources
	$(call eco_stage,eco_bench_only,python3 scripts/eco_sources.py --out $(ECO_BENCH_ONLY) --patch $(ECO_BENCH_PATCH))

eco-sources: $(ECO_SOURCES)/design.json $(ECO_BENCH_ONLY)/design.json

# SYNTHESIS
# flow.mk's own synthesis stage, with its script and settings, on the patched RTL.
eco-synth: eco-sources
	@$(eco_make) $(ECO_FLOW)/synth.v

# FUNCTIONAL CHANGE
# The fan-in cones of the registers whose logic changed are copied from the ECO netlist into the
# signed-off database, placed beside their pins and routed. The base files are hashed, not made.
FUNCTIONAL_SCRIPTS = flow/eco_functional.tcl scripts/eco_cones.py scripts/eco_wires.py flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl \
	flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
FUNCTIONAL_INPUTS = $(FUNCTIONAL_SCRIPTS) $(ECO_BASE)/eco.odb $(ECO_BASE)/eco.def $(ECO_BASE)/synth.v $(ECO_FLOW)/synth.v
FUNCTIONAL_SETTINGS = $(ECO_PREFIX) $(call layout_command,flow/eco_functional.tcl) $(layout_version)

$(ECO_FLOW)/stamps/functional: $(FUNCTIONAL_SCRIPTS) FORCE | eco-synth $(ECO_BASE)/eco.odb
	$(call stamp,$(FUNCTIONAL_INPUTS),$(FUNCTIONAL_SETTINGS))

$(ECO_FLOW)/functional.odb: $(ECO_FLOW)/stamps/functional
	$(call eco_stage,functional,FLOW_BUILD=$(ECO_FLOW) FLOW_INPUT=$(ECO_BASE)/eco.odb ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_OLD_NETLIST=$(ECO_BASE)/synth.v ECO_NEW_NETLIST=$(ECO_FLOW)/synth.v \
	    $(call layout_command,flow/eco_functional.tcl))

eco-functional: $(ECO_FLOW)/functional.odb

# REPAIR
# flow/eco.tcl on the functional result. Its target is the SPEF, since flow.mk owns the rule for eco.odb
# in any FLOW_BUILD.
ECO_REPAIR_INPUTS = $(ECO_FLOW)/functional.odb $(ECO_FLOW)/functional.spef $(ECO_FLOW)/reports/route_drc.rpt \
	flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/eco.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(ECO_FLOW)/stamps/eco_repair: flow/eco.tcl FORCE | eco-functional
	$(call stamp,$(ECO_REPAIR_INPUTS),$(ECO_SETTINGS))

$(ECO_FLOW)/eco.spef: $(ECO_FLOW)/stamps/eco_repair
	$(call eco_stage,eco,FLOW_BUILD=$(ECO_FLOW) FLOW_INPUT=$(ECO_FLOW)/functional.odb $(call layout_command,flow/eco.tcl))

eco-repair: $(ECO_FLOW)/eco.spef

# GDS
# flow.mk's own GDS stage on the ECO's DEF. eco.odb is marked old, so the sub-make takes it as made.
eco-gds: eco-repair
	@$(eco_make) -o $(ECO_FLOW)/eco.odb $(ECO_FLOW)/final.gds
