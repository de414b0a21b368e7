# golmud_cfo build and checks. `make ci` is the test command that CI runs.

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/golmud_cfo.toml
SIGNOFF_RUNS   := build/signoff
SIGNOFF_NEEDS  := views-handoff
OWN_CHECKS     := clock-report checks equivalence check-floorplan
SIGNOFF_JOBS ?= 8
# Checks at once in a whole run.
WHOLE_SIGNOFF_JOBS ?= 6

# DESIGN
# Without GRADE, make builds release 1.4 (flow/release.mk). GRADE=fast selects the 12.5 GBd grade
# (flow/grade_fast.mk): its sources, constraints, layout settings, configuration and build folder.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
else
include flow/release.mk
endif

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tools/equivalence.mk

.PHONY: ci ci-layout check-tools model-test cases function early check-route signoff release

# CI
# CI proves what a landing can change. For release 1.4: its function group (bench, coverage and mutants on
# its sources at its own clock), its flow at full size through detailed routing and the repair stage, the
# route check, the proof of its final netlist against its RTL, the early sign-off run on its placed design
# and the floorplan check. For the 12.5 GBd grade: its bench on its sources at 0.640 ns, whose coverage and
# mutants stop at the pending cordic_meet run. The function groups run one after the other beside the
# layout, because two simulator builds of the bench side by side with the flow can exhaust the memory.
CI_SIGNOFF_JOBS ?= 7
CI_GRADE ?= fast

ci: model-test
	$(MAKE) --no-print-directory sources
	$(MAKE) --no-print-directory GRADE=$(CI_GRADE) sources
	@mkdir -p build; status=0; \
	{ $(MAKE) --no-print-directory function SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > build/ci_function.log 2>&1; first=$$?; \
	  $(MAKE) --no-print-directory GRADE=$(CI_GRADE) function FUNCTION_CHECKS=lock,design,bench SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) \
	      > build/ci_function_grade.log 2>&1 && exit $$first; } & function=$$!; \
	$(MAKE) --no-print-directory -k ci-layout || status=1; \
	wait $$function || status=1; \
	echo "function group of release 1.4 (build/ci_function.log):"; cat build/ci_function.log; \
	echo "bench of the grade (build/ci_function_grade.log):"; cat build/ci_function_grade.log; \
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

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function: sources
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/function

# Router violations and negative slack of the flow's last stage, the ECO, unless signoff/pending lists them.
check-route: $(FLOW_BUILD)/eco.odb
	python3 scripts/check_route.py --report $(FLOW_BUILD)/reports/eco.txt --drc $(FLOW_BUILD)/reports/eco_drc.rpt \
	    --name $(basename $(notdir $(SIGNOFF_CONFIG)))

# HAND-OFF VIEWS
# The views that integration receives are copied to $(FLOW_BUILD)/handoff with a header that names their
# generator. views/ holds them as committed, and sign-off compares the two.
.PHONY: views-handoff
views-handoff: views
	python3 scripts/views_handoff.py --views $(FLOW_BUILD)/views --out $(FLOW_BUILD)/handoff

# The whole sign-off run and the own checks, from whatever the flow has to rebuild through the ECO stage,
# the GDS and the views. Outside CI. The run records its main figures in runs/signoff.csv, which is
# committed. The own checks run after sign-off whatever its verdict, and any failure fails the target.
signoff: gds $(SIGNOFF_NEEDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(WHOLE_SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/golmud_cfo || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# The same with the release bars, under which any open item fails. A release run compares its figures
# with the committed runs/signoff.csv and cannot write it.
release: gds $(SIGNOFF_NEEDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(WHOLE_SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/golmud_cfo || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/early
