# golmud_cfo build and checks. `make ci` is the test command that CI runs.

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/golmud_cfo.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tools/equivalence.mk

.PHONY: ci check-tools model-test cases function early check-route signoff release

# CI
# Model self-test, the bench with its mutants and coverage on the RTL, the flow at full size through detailed
# routing and the ECO stage, the route check, the early sign-off run on the placed design and the floorplan
# check. Any failure stops the run.
ci: model-test function eco check-route equivalence early check-floorplan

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# Router violations and negative slack of the flow's last stage, the ECO, unless signoff/pending lists them.
check-route: $(FLOW_BUILD)/eco.odb
	python3 scripts/check_route.py --report $(FLOW_BUILD)/reports/eco.txt --drc $(FLOW_BUILD)/reports/eco_drc.rpt

# The whole sign-off run and the own checks, from whatever the flow has to rebuild through the ECO stage
# and the GDS. Outside CI. The run records its main figures in runs/signoff.csv, which is committed.
# The own checks run after sign-off whatever its verdict, and any failure fails the target.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --record --out build/signoff/golmud_cfo || status=1; \
	$(MAKE) -k clock-report checks equivalence || status=1; \
	exit $$status

# The same with the release bars, under which any open item fails. A release run compares its figures
# with the committed runs/signoff.csv and cannot write it.
release: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --release --out build/signoff/golmud_cfo || status=1; \
	$(MAKE) -k clock-report checks equivalence || status=1; \
	exit $$status

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/early
