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
FLOOR_UTILIZATION ?= 62
PLACE_DENSITY     ?= 0.65

include tools/tools.mk

export FLOW_BUILD FLOW_THREADS DESIGN_TOP DESIGN_FILES PLATFORM_DIR SDC_FUNC SDC_SHIFT
export SYNTH_EFFORT SYNTH_DERATE FLOOR_UTILIZATION PLACE_DENSITY
export DESIGN_PARAMETERS = HYPOTHESES=$(HYPOTHESES)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan scan place check-floorplan FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb

# STAMPS
# A stage is redone only when the content of its inputs or its settings change. Each stamp holds the
# hash of both and keeps its date while that hash stays the same, whatever the files' dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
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
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.v flow/setup.tcl flow/platform.tcl flow/floorplan.tcl flow/pdn.tcl \
	flow/pins.tcl flow/pin_order.txt $(SDC_FUNC)
FLOORPLAN_SETTINGS = $(FLOOR_UTILIZATION) $(call layout_command,flow/floorplan.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call run_stage,floorplan,FLOW_NETLIST=$(FLOW_BUILD)/synth.v $(call layout_command,flow/floorplan.tcl))

# SCAN
SCAN_INPUTS = $(FLOW_BUILD)/floorplan.odb flow/setup.tcl flow/platform.tcl flow/scan.tcl $(SDC_FUNC)
SCAN_SETTINGS = $(call layout_command,flow/scan.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/scan: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/stamps/scan
	$(call run_stage,scan,FLOW_INPUT=$(FLOW_BUILD)/floorplan.odb $(call layout_command,flow/scan.tcl))

# PLACEMENT
PLACE_INPUTS = $(FLOW_BUILD)/scan.odb flow/setup.tcl flow/platform.tcl flow/place.tcl flow/scan_chains.tcl \
	flow/report.tcl $(SDC_FUNC)
PLACE_SETTINGS = $(PLACE_DENSITY) $(call layout_command,flow/place.tcl) $(layout_version)

$(FLOW_BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place,FLOW_INPUT=$(FLOW_BUILD)/scan.odb $(call layout_command,flow/place.tcl))

# CHECKS
# The floorplan is held to its utilization and the placed design to its scan flops, both to the rest.
check-floorplan: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.odb
	CHECK_INPUT=$(FLOW_BUILD)/floorplan.odb $(call layout_command,scripts/check_floorplan.tcl)
	CHECK_INPUT=$(FLOW_BUILD)/place.odb $(call layout_command,scripts/check_floorplan.tcl)
