# RELEASE 1.4
# Settings of the design that make builds without GRADE, read by the Makefile before flow/flow.mk. Release
# 1.4 is the 1.0 RTL and bench in rtl/ and tb/ with the patches of eco/ applied to a copy in build/src: those
# of release 1.1, the mends of 1.2, 1.3 and 1.4, each with its tests. Its layout is a run of the flow at full
# size in build/flow. The 1.0 sources in rtl/ and tb/ are not edited, so the earlier patches keep applying.
RELEASE_SOURCES := build/src
RELEASE_PATCHES := eco/bench.patch eco/rtl.patch eco/bench_1_2.patch eco/rtl_1_2.patch eco/bench_1_3.patch \
	eco/rtl_1_3.patch eco/bench_1_4.patch eco/rtl_1_4.patch

DESIGN_JSON  := $(RELEASE_SOURCES)/design.json
DESIGN_FILES := $(addprefix $(RELEASE_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# SOURCES
# The stamp covers every file that the copy takes.
RELEASE_SOURCE_INPUTS = design.json scripts/eco_sources.py $(RELEASE_PATCHES) \
	$(shell python3 -c 'import json, pathlib; d = json.load(open("design.json")); b = d["bench"]; \
	    names = d["files"] + d["inc"] + b["files"] + b["inc"]; \
	    names += [str(p) for n in b["data"] for p in sorted(pathlib.Path(n).rglob("*")) if p.is_file()]; \
	    print(" ".join(names))')

build/stamps/sources: design.json scripts/eco_sources.py $(RELEASE_PATCHES) FORCE
	$(call stamp,$(RELEASE_SOURCE_INPUTS),$(RELEASE_PATCHES))

$(DESIGN_JSON): build/stamps/sources
	$(call run_stage,sources,python3 scripts/eco_sources.py --out $(RELEASE_SOURCES) \
	    $(addprefix --patch ,$(RELEASE_PATCHES)))

$(DESIGN_FILES): $(DESIGN_JSON) ;

# LAYOUT SETTINGS
# The flow repairs with both corners in one session, where the input ports' budgets count from another
# reference arrival than with one corner loaded, as sign-off times them. On the first layout of 1.2 the
# i_eq_valid broadcast read +25.6 ps there and -7.4 ps at the slow corner alone, because hold buffers of
# i_eq_data sat behind the valid's gate. The ECO stage removes such a buffer where the endpoint misses
# setup by 10 ps at the slow corner and keeps 5 ps of hold at the fast corner without it.
ECO_PORTS_SETUP_MARGIN := 10


.PHONY: sources bench-1.3
sources: $(DESIGN_JSON)

# BENCH OF 1.4 ON THE RTL OF 1.3
# The bench's new cases sit in existing runs. It passes when exactly the runs named in FAILS_ON_1_3 fail
# on the 1.3 RTL and every other run passes.
FAILS_ON_1_3 ?= largest_delay
BENCH_1_3 := build/bench_1_3

$(BENCH_1_3)/design.json: build/stamps/sources
	$(call run_stage,bench_1_3,python3 scripts/eco_sources.py --out $(BENCH_1_3) \
	    $(addprefix --patch ,$(filter-out eco/rtl_1_4.patch,$(RELEASE_PATCHES))))

bench-1.3: $(BENCH_1_3)/design.json
	-signoff run $(SIGNOFF_CONFIG) -D sources=bench_1_3 --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_1_3
	python3 scripts/bench_outcome.py --report build/signoff/bench_1_3/report.json --fail $(FAILS_ON_1_3)
