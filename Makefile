# golmud_cfo build and checks. `make ci` is the test command that CI runs.

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/golmud_cfo.toml
SIGNOFF_RUNS   := build/signoff
SIGNOFF_NEEDS  :=
OWN_CHECKS     := clock-report checks equivalence
SIGNOFF_JOBS ?= 8

# SPEED GRADES
# GRADE=fast selects the 12.5 GBd grade (flow/grade_fast.mk): its sources, constraints, layout settings,
# configuration and build folder. Without GRADE, everything is release 1.0 and the ECO of 1.1 as before.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tools/equivalence.mk
include flow/eco_functional.mk

.PHONY: ci ci-layout check-tools model-test cases function early check-route signoff release

# CI
# CI proves what a landing can change for the 12.5 GBd grade, the design under work: its function group
# (bench, coverage and mutants on the sources of 1.1 with the bench at 0.640 ns), its flow at full size
# through detailed routing and the repair stage, the route check and the proof of its final netlist against
# its RTL, the early sign-off run on its placed design and the floorplan check. Releases 1.0 and 1.1 do not
# change and are left to their whole and release runs. The function group runs beside the layout, each at
# about half the machine.
CI_SIGNOFF_JOBS ?= 7
CI_GRADE ?= fast

ci: model-test
	$(MAKE) --no-print-directory GRADE=$(CI_GRADE) grade-sources
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory GRADE=$(CI_GRADE) function SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory GRADE=$(CI_GRADE) -k ci-layout || status=1; \
	wait $$function || status=1; \
	echo "function group of the grade (build/ci_function.log):"; cat build/ci_function.log; \
	exit $$status

ci-layout: eco check-route equivalence early check-floorplan

check-tools:
	@for tool in python3 tclsh signoff verilator openroad klayout $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) \
	    $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

model-test:
	python3 model/test_model.py

# The committed cases must be exactly what the generator writes.
cases:
	python3 model/gen_cases.py --out build/cases
	diff -r -x README.rst build/cases tests/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/function

# Router violations and negative slack of the flow's last stage, the ECO, unless signoff/pending lists them.
check-route: $(FLOW_BUILD)/eco.odb
	python3 scripts/check_route.py --report $(FLOW_BUILD)/reports/eco.txt --drc $(FLOW_BUILD)/reports/eco_drc.rpt \
	    --name $(basename $(notdir $(SIGNOFF_CONFIG)))

# The whole sign-off run and the own checks, from whatever the flow has to rebuild through the ECO stage
# and the GDS. Outside CI. The run records its main figures in runs/signoff.csv, which is committed.
# The own checks run after sign-off whatever its verdict, and any failure fails the target.
signoff: gds $(SIGNOFF_NEEDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --record --out $(SIGNOFF_RUNS)/golmud_cfo || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# The same with the release bars, under which any open item fails. A release run compares its figures
# with the committed runs/signoff.csv and cannot write it.
release: gds $(SIGNOFF_NEEDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --release --out $(SIGNOFF_RUNS)/golmud_cfo || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/early

# RELEASE 1.1
# The functional ECO of flow/eco_functional.mk on the 1.0 layout has its own sign-off configuration. The
# own checks and the views run on its layout through a sub-make that takes the ECO's files as made.
ECO_CONFIG := signoff/golmud_cfo_eco.toml
ECO_RUN    := build/signoff/golmud_cfo-eco
# Checks at once in the whole ECO runs (the 1.0 runs took 4).
ECO_SIGNOFF_JOBS ?= 6
eco_checks_make = $(eco_make) -o $(ECO_FLOW)/eco.odb -o $(ECO_FLOW)/synth.v -o $(ECO_FLOW)/final.gds \
	EQ_BUILD=$(ECO_BUILD)/eq CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_STAGE=eco VIEWS_RUN=$(ECO_RUN)

.PHONY: eco-function eco-bench-1.0 eco-check-route eco-equivalence eco-own-checks eco-views eco-views-check \
	eco-clock-pairs eco-signoff eco-release

eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/eco_function

# The bench of 1.1 on the 1.0 RTL. It passes when the runs named in ECO_FAILS_ON_1_0 fail there and every
# other run passes.
ECO_FAILS_ON_1_0 ?= reset_dsp pairing
eco-bench-1.0: eco-sources
	-signoff run $(ECO_CONFIG) -D sources=bench_only --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_bench_1.0
	python3 scripts/bench_outcome.py --report build/signoff/eco_bench_1.0/report.json --fail $(ECO_FAILS_ON_1_0)

eco-check-route: eco-gds
	python3 scripts/check_route.py --report $(ECO_FLOW)/reports/eco.txt --drc $(ECO_FLOW)/reports/eco_drc.rpt

eco-equivalence: eco-gds
	@$(eco_checks_make) equivalence

# Clock report, scan shift, four-state reset run, utilization and SLVT share and the proof on the ECO layout,
# and the floorplan check on its database.
eco-own-checks: eco-gds
	status=0; \
	$(eco_checks_make) -k clock-report checks equivalence || status=1; \
	$(call check_floorplan,$(ECO_FLOW)/eco.odb) || status=1; \
	exit $$status

# The views that integration receives are copied to $(ECO_FLOW)/handoff with a header that names their
# generator; views/ holds them as committed, and sign-off compares the two.
eco-views: eco-gds
	@$(eco_checks_make) views
	python3 scripts/views_handoff.py --views $(ECO_FLOW)/views --out $(ECO_FLOW)/handoff

eco-views-check: eco-gds
	@$(eco_checks_make) views-check

eco-clock-pairs: eco-gds
	@$(eco_checks_make) clock-pairs

# The whole sign-off of the ECO with its record, and the same with the release bars. The views are built
# first, since the configuration compares the committed ones with them.
eco-signoff: eco-gds eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) --record --out $(ECO_RUN) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

eco-release: eco-gds eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) --release --out $(ECO_RUN) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status
