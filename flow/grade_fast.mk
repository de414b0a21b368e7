# THE 12.5 GBD GRADE
# Settings of the speed grade at clk_dsp 1.5625 GHz, read by the Makefile when GRADE=fast and before
# flow/flow.mk, whose settings are those of 1.0 wherever this file leaves one unset. The grade builds the
# sources of release 1.1 (the 1.0 RTL with the ECO's patches) in a folder of its own, with its own design
# description (the bench's clk_dsp period at 0.640 ns), its own constraints and its own layout settings.
GRADE_BUILD   := build/fast
GRADE_SOURCES := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/bench.patch eco/rtl.patch
GRADE_CLOCK   := clk_dsp=0.640

FLOW_BUILD     := $(GRADE_BUILD)/flow
CHECKS_BUILD   := $(GRADE_BUILD)/checks
EQ_BUILD       := $(GRADE_BUILD)/eq
SIGNOFF_CONFIG := signoff/golmud_cfo_fast.toml
SIGNOFF_RUNS   := build/signoff/fast
DESIGN_JSON    := $(GRADE_SOURCES)/design.json
DESIGN_FILES   := $(addprefix $(GRADE_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC_FUNC       := constraints/golmud_cfo_fast_func.sdc
SDC_SHIFT      := constraints/golmud_cfo_fast_shift.sdc
CHECK_LIMITS   := signoff/golmud_cfo_fast.limits.toml
export CHECK_LIMITS

# LAYOUT SETTINGS
# The M8 and M9 mesh at twice the density of 1.0's, for a static drop of at most 2.5% a rail.
PDN_MESH_PITCH := 10.8
export PDN_MESH_PITCH

# SOURCES
# The copy with both patches of release 1.1 and the grade's bench period. The stamp covers every file
# that the copy takes.
GRADE_SOURCE_INPUTS = design.json scripts/eco_sources.py $(GRADE_PATCHES) \
	$(shell python3 -c 'import json, pathlib; d = json.load(open("design.json")); b = d["bench"]; \
	    names = d["files"] + d["inc"] + b["files"] + b["inc"]; \
	    names += [str(p) for n in b["data"] for p in sorted(pathlib.Path(n).rglob("*")) if p.is_file()]; \
	    print(" ".join(names))')

$(GRADE_BUILD)/stamps/sources: design.json scripts/eco_sources.py $(GRADE_PATCHES) FORCE
	$(call stamp,$(GRADE_SOURCE_INPUTS),$(GRADE_PATCHES) $(GRADE_CLOCK) $(SDC_FUNC))

$(DESIGN_JSON): $(GRADE_BUILD)/stamps/sources
	$(call run_stage,grade_sources,python3 scripts/eco_sources.py --out $(GRADE_SOURCES) \
	    $(addprefix --patch ,$(GRADE_PATCHES)) --clock $(GRADE_CLOCK) --flow-sdc $(SDC_FUNC))

$(DESIGN_FILES): $(DESIGN_JSON) ;

.PHONY: sources grade-sources frozen-start
sources grade-sources: $(DESIGN_JSON)

# WHOLE RUN
# The [frozen] table compares the grade with the layout of release 1.4, so a make of its own builds that
# layout in build/flow, without the grade's settings, which this make exports.
SIGNOFF_NEEDS := frozen-start
OWN_CHECKS    := clock-report checks equivalence check-floorplan
frozen-start:
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_BUILD -u DESIGN_FILES -u SDC_FUNC -u SDC_SHIFT -u PDN_MESH_PITCH \
	    -u CHECK_LIMITS $(MAKE) --no-print-directory eco
