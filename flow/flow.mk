FLOW_BUILD        ?= build/flow
FLOW_THREADS      ?= 8
DESIGN_TOP        ?= golmud_cfo
HYPOTHESES        ?= 4
DESIGN_JSON       ?= design.json
DESIGN_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PLATFORM_DIR      ?= /opt/orfs/flow/platforms/asap7
SDC_FUNC          ?= constraints/golmud_cfo_func.sdc
SDC_SHIFT         ?= constraints/golmud_cfo_shift.sdc
SYNTH_EFFORT      ?= medium
SYNTH_DERATE      ?= 0.05
DIE_WIDTH         ?= 332.10
DIE_HEIGHT        ?= 132.84
PLACE_DENSITY     ?= 0.65
ECO_SETUP_MARGIN  ?= 0
ECO_HOLD_MARGIN   ?= 0

include tools/tools.mk

export FLOW_BUILD FLOW_THREADS DESIGN_TOP DESIGN_FILES PLATFORM_DIR SDC_FUNC SDC_SHIFT
export SYNTH_EFFORT SYNTH_DERATE DIE_WIDTH DIE_HEIGHT PLACE_DENSITY ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export DESIGN_PARAMETERS = HYPOTHESES=$(HYPOTHESES)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: endpoint-classes synth unit-sizes floorplan scan place cts route eco gds check-floorplan check-floorplan-bad clock-report pictures FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
gds: $(FLOW_BUILD)/final.gds

# STAMPS
# A stage is redone only when the content of its inputs or its settings change. Each stamp holds the
# hash of both and keeps its date while that hash stays the same, whatever the files' dates. Two makes
# can weigh one stamp at once (CI's function group beside its layout), so each writes the hash to a file
# of its own shell and replaces the stamp by a rename.
define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(sort $(1)) && echo '$(2)'; } | sha256sum > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# $(call run_stage,NAME,COMMAND): run one stage with its log; show the log's end on failure.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "$(1): $(FLOW_BUILD)/logs/$(1).log"
	@$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# SYNTHESIS
SYNTH_INPUTS = $(DESIGN_FILES) tools/synth.tcl flow/platform.tcl $(SDC_FUNC)
SYNTH_SETTINGS = $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DERATE) $(synthesis_command) $(synthesis_version)

$(FLOW_BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth
	$(call run_stage,synth,SYNTH_DIR=$(FLOW_BUILD)/synth SYNTH_NETLIST=$@ $(synthesis_command))

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.v flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/floorplan.tcl flow/pdn.tcl \
	flow/pins.tcl flow/pin_order.txt $(SDC_FUNC) $(SDC_SHIFT)
FLOORPLAN_SETTINGS = $(DIE_WIDTH) $(DIE_HEIGHT) $(call layout_command,flow/floorplan.tcl) $(layout_version)$(if $(PDN_MESH_PITCH), $(PDN_MESH_PITCH))

$(FLOW_BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call run_stage,floorplan,FLOW_NETLIST=$(FLOW_BUILD)/synth.v $(call layout_command,flow/floorplan.tcl))

# SCAN
SCAN_INPUTS = $(FLOW_BUILD)/floorplan.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/scan.tcl $(SDC_FUNC) $(SDC_SHIFT)
SCAN_SETTINGS = $(call layout_command,flow/scan.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/scan: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/stamps/scan
	$(call run_stage,scan,FLOW_INPUT=$(FLOW_BUILD)/floorplan.odb $(call layout_command,flow/scan.tcl))

# PLACEMENT
PLACE_INPUTS = $(FLOW_BUILD)/scan.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/place.tcl flow/scan_chains.tcl \
	flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
PLACE_SETTINGS = $(PLACE_DENSITY) $(call layout_command,flow/place.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place,FLOW_INPUT=$(FLOW_BUILD)/scan.odb $(call layout_command,flow/place.tcl))

# CLOCK TREE
CTS_INPUTS = $(FLOW_BUILD)/place.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/cts.tcl flow/clocks.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
CTS_SETTINGS = $(call layout_command,flow/cts.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call run_stage,cts,FLOW_INPUT=$(FLOW_BUILD)/place.odb $(call layout_command,flow/cts.tcl))

# ROUTING
ROUTE_INPUTS = $(FLOW_BUILD)/cts.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/route.tcl flow/clocks.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
ROUTE_SETTINGS = $(call layout_command,flow/route.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/stamps/route
	$(call run_stage,route,FLOW_INPUT=$(FLOW_BUILD)/cts.odb $(call layout_command,flow/route.tcl))

# ECO
# Setup and hold repair on the routed database with incremental routing. A database with nothing to
# mend is passed on unchanged.
# With ECO_PORTS_SETUP_MARGIN set, flow/eco_ports.tcl first lists the hold buffers on input port paths
# that the repair may remove, timed one corner a session as sign-off times them.
ECO_PORTS_SETUP_MARGIN ?=
ECO_PORTS_HOLD_MARGIN  ?= 5
ECO_INPUTS = $(FLOW_BUILD)/route.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/platform.tcl flow/eco.tcl flow/report.tcl \
	$(SDC_FUNC) $(SDC_SHIFT)$(if $(ECO_PORTS_SETUP_MARGIN), flow/eco_ports.tcl)
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(call layout_command,flow/eco.tcl) $(layout_version)$(if \
	$(ECO_PORTS_SETUP_MARGIN), ports $(ECO_PORTS_SETUP_MARGIN) $(ECO_PORTS_HOLD_MARGIN))
eco_ports = ECO_PORTS_CORNER=$(1) FLOW_INPUT=$(FLOW_BUILD)/route.odb ECO_PORTS_SETUP_MARGIN=$(ECO_PORTS_SETUP_MARGIN) \
	ECO_PORTS_HOLD_MARGIN=$(ECO_PORTS_HOLD_MARGIN) $(call layout_command,flow/eco_ports.tcl)

$(FLOW_BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS) $(FLOW_BUILD)/route.spef $(FLOW_BUILD)/reports/route_drc.rpt,$(ECO_SETTINGS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/stamps/eco
	$(if $(ECO_PORTS_SETUP_MARGIN),$(call run_stage,eco_ports_slow,$(call eco_ports,slow)))
	$(if $(ECO_PORTS_SETUP_MARGIN),$(call run_stage,eco_ports_fast,$(call eco_ports,fast)))
	$(call run_stage,eco,FLOW_INPUT=$(FLOW_BUILD)/route.odb \
	    $(if $(ECO_PORTS_SETUP_MARGIN),ECO_PORTS_LIST=$(FLOW_BUILD)/reports/eco_ports.txt) $(call layout_command,flow/eco.tcl))

# The proof of equivalence reads the netlist of this last stage.
EQ_STAGE ?= eco

# GDS
# The DEF of the ECO stage is merged with the kit's cell layouts, and the memories, which have none,
# stand as their outline and pin labels.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ABSTRACTS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_INPUTS = $(FLOW_BUILD)/eco.odb flow/gds.py

$(FLOW_BUILD)/stamps/gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS) $(FLOW_BUILD)/eco.def,$(GDS_LEFS) $(GDS_CELLS) $(GDS_ABSTRACTS))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds
	$(call run_stage,gds,$(GDS_PYTHON) flow/gds.py --def $(FLOW_BUILD)/eco.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --cells $(GDS_CELLS) --abstract $(GDS_ABSTRACTS) \
	    --out $@)

# UNIT SIZES
# A second synthesis of the same RTL and constraints that keeps each unit as a module, for the sizes in
# the specification. The flow never reads its netlist.
UNIT_SIZES_DIR ?= $(FLOW_BUILD)/unit_sizes
UNITS ?= cfo_input cfo_autocorr cfo_search cfo_buffer cfo_derotator cfo_xcorr cfo_estimator cfo_gearbox cfo_ring
unit-sizes: $(DESIGN_FILES) tools/synth.tcl flow/platform.tcl $(SDC_FUNC)
	@mkdir -p $(UNIT_SIZES_DIR)
	SYNTH_DIR=$(UNIT_SIZES_DIR) SYNTH_NETLIST=$(UNIT_SIZES_DIR)/units.v \
	    SYNTH_KEEP="$(filter $(basename $(notdir $(DESIGN_FILES))),$(UNITS))" \
	    $(synthesis_command) > $(UNIT_SIZES_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_SIZES_DIR)/synth.log; exit 1; }
	@awk '/^=== /{unit=$$2} / cells$$/{printf "%-14s %7d cells %10.1f um2\n", unit, $$1, $$2}' $(UNIT_SIZES_DIR)/stat.txt \
	    | tee $(UNIT_SIZES_DIR)/sizes.txt
	@test -s $(UNIT_SIZES_DIR)/sizes.txt || { echo "unit-sizes: no module table in $(UNIT_SIZES_DIR)/stat.txt"; exit 1; }

# CHECKS
# The floorplan and the placed design are held to the locked outline, the placed design also to its
# scan flops, and both to the rest.
check_floorplan = CHECK_INPUT=$(1) $(call layout_command,scripts/check_floorplan.tcl)

check-floorplan: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.odb
	$(call check_floorplan,$(FLOW_BUILD)/floorplan.odb)
	$(call check_floorplan,$(FLOW_BUILD)/place.odb)

# The floorplan is made again on two dies of another size, one over the locked area at 2.5:1 and one
# within it at 2.4:1, and the check must fail on each for that reason alone.
BAD_OUTLINE_DIR := $(FLOW_BUILD)/bad_outline
check-floorplan-bad: $(FLOW_BUILD)/synth.v
	@for case in "area 337.50 135.00" "aspect 324.00 135.00"; do \
	    set -- $$case; folder=$(BAD_OUTLINE_DIR)/$$1; rm -rf $$folder; mkdir -p $$folder; \
	    FLOW_BUILD=$$folder DIE_WIDTH=$$2 DIE_HEIGHT=$$3 FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
	        $(call layout_command,flow/floorplan.tcl) > $$folder/floorplan.log 2>&1 \
	        || { tail -20 $$folder/floorplan.log; exit 1; }; \
	    ! $(call check_floorplan,$$folder/floorplan.odb) > $$folder/result.txt 2>&1 || exit 1; \
	    grep '^FAIL\|^CHECK' $$folder/result.txt; \
	    grep -q "^FAIL die_$$1 " $$folder/result.txt || exit 1; \
	    test "$$(grep -c '^FAIL' $$folder/result.txt)" = 1 || exit 1; \
	done

# Clock targets and slack by pair of clocks: setup and the targets at the slow corner, hold at the fast one.
CLOCK_STAGE ?= eco
clock-report: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports
	@status=0; for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_INPUT=$< $(call layout_command,scripts/clock_report.tcl) \
	        > $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^clock report/,$$p' $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$$corner.txt; \
	done; exit $$status

# PICTURES
# The placement with each unit's registers in a colour, the congestion of the placement as OpenROAD's
# own global router sees it (several minutes), the routed layout, and the final layout after the ECO stage
# with its units coloured, small enough for the README. PICTURE_RESOLUTION is in um a pixel.
PICTURE_RESOLUTION ?= 0.25
picture_command = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -no_init -no_splash -exit flow/picture.tcl
pictures: $(FLOW_BUILD)/eco.odb
	@mkdir -p $(FLOW_BUILD)/reports
	PICTURE_DEF=$(FLOW_BUILD)/eco.def PICTURE_VIEW=layout PICTURE_PNG=$(FLOW_BUILD)/reports/layout.png \
	    $(let PICTURE_RESOLUTION,0.4,$(picture_command))
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_VIEW=layout PICTURE_PNG=$(FLOW_BUILD)/reports/place.png $(picture_command)
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_VIEW=congestion PICTURE_PNG=$(FLOW_BUILD)/reports/congestion.png $(picture_command)
	PICTURE_DEF=$(FLOW_BUILD)/route.def PICTURE_VIEW=routing PICTURE_PNG=$(FLOW_BUILD)/reports/route.png $(picture_command)

# ENDPOINT CLASSES
# Failing setup endpoints of one stage by class, with the worst of each, at the slow corner.
CLASS_STAGE ?= tree
endpoint-classes: $(FLOW_BUILD)/$(CLASS_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports
	FLOW_INPUT=$< $(call layout_command,scripts/endpoint_classes.tcl) > $(FLOW_BUILD)/reports/classes_$(CLASS_STAGE).txt 2>&1
	@sed -n '/^endpoint classes/,$$p' $(FLOW_BUILD)/reports/classes_$(CLASS_STAGE).txt
