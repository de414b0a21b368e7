# SETTINGS
# flow/flow.mk must be included first, for the tool commands and the design files.
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_STAGE   ?= place
CHECKS_DEF     ?= $(FLOW_BUILD)/$(CHECKS_STAGE).def
SCAN_BALANCE   ?= 4
SLVT_LIMIT     ?= 35
RESET_FIRST_CHECK ?= 48

KIT_MODELS := $(CHECKS_BUILD)/kit_models/asap7_cells.v
SCAN_DIR   := $(CHECKS_BUILD)/scan_$(CHECKS_STAGE)

# $(call checks_layout,SCRIPT): the layout tool on one of these scripts, at the checks' thread count.
checks_layout = $(let FLOW_THREADS,$(CHECKS_THREADS),$(call layout_command,$(1)))

.PHONY: checks scan-shift reset-xcheck check-cells checks-bad scan-shift-bad reset-xcheck-bad check-cells-bad

checks: scan-shift reset-xcheck check-cells

# KIT MODELS
# Simulation models of the LVT and SLVT cells, written from the kit's Liberty files.
$(KIT_MODELS): scripts/kit_models.tcl
	tclsh scripts/kit_models.tcl $@

# SCAN SHIFT
$(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt &: $(FLOW_BUILD)/$(CHECKS_STAGE).odb scripts/scan_netlist.tcl flow/platform.tcl
	@mkdir -p $(SCAN_DIR)
	CHECK_DEF=$(CHECKS_DEF) CHECK_OUT=$(SCAN_DIR) $(call checks_layout,scripts/scan_netlist.tcl) > $(SCAN_DIR)/scan_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/scan_netlist.log; exit 1; }

# $(call scan_shift,DIR): shift through every chain of the netlist in DIR.
scan_shift = tclsh scripts/scan_shift.tcl --dir $(1) --models $(KIT_MODELS) --files $(1)/scan_shift.f \
	--balance $(SCAN_BALANCE) --run "$(call simulation_command,$(1)/scan_shift.f,scan_shift_bench,1)"

scan-shift: $(KIT_MODELS) $(SCAN_DIR)/netlist.v
	$(call scan_shift,$(SCAN_DIR))

# RESET X-CHECK
# $(call reset_xcheck,DIR,RTL_FILES): four-state run of the RTL through reset and one strobe.
reset_xcheck = tclsh scripts/reset_xcheck.tcl --files $(1)/reset_xcheck.f --models $(KIT_MODELS) --rtl "$(2)" \
	--hypotheses $(HYPOTHESES) --first-check $(RESET_FIRST_CHECK) \
	--run "$(call simulation_command,$(1)/reset_xcheck.f,reset_xcheck_bench,1)"

reset-xcheck: $(KIT_MODELS)
	$(call reset_xcheck,$(CHECKS_BUILD)/reset,$(DESIGN_FILES))

# UTILIZATION AND SLVT SHARE
# $(call check_cells,DEF): utilization and SLVT share of a placed or routed layout.
check_cells = CHECK_DEF=$(1) SLVT_LIMIT=$(SLVT_LIMIT) $(call checks_layout,scripts/check_cells.tcl)

check-cells: $(FLOW_BUILD)/$(CHECKS_STAGE).odb
	$(call check_cells,$(CHECKS_DEF))

# BAD INPUTS
# Each check is run once on an input made faulty on purpose. These targets pass only when the check
# fails on it with the expected message.
checks-bad: scan-shift-bad reset-xcheck-bad check-cells-bad

scan-shift-bad: $(KIT_MODELS) $(SCAN_DIR)/netlist.v
	tclsh scripts/scan_break.tcl $(SCAN_DIR) $(CHECKS_BUILD)/bad_scan_open open 5
	set -o pipefail; ! $(call scan_shift,$(CHECKS_BUILD)/bad_scan_open) | tee $(CHECKS_BUILD)/bad_scan_open/result.txt
	grep -q '^FAIL chain 5: no shifted pattern' $(CHECKS_BUILD)/bad_scan_open/result.txt
	tclsh scripts/scan_break.tcl $(SCAN_DIR) $(CHECKS_BUILD)/bad_scan_short short 12
	set -o pipefail; ! $(call scan_shift,$(CHECKS_BUILD)/bad_scan_short) | tee $(CHECKS_BUILD)/bad_scan_short/result.txt
	grep -q '^FAIL chain 12: ' $(CHECKS_BUILD)/bad_scan_short/result.txt

# The descriptor and event queues of the estimator lose the reset of their pointers. The cmp line
# stops the run when the edit no longer applies to the RTL.
BAD_RESET_DIR := $(CHECKS_BUILD)/bad_reset
reset-xcheck-bad: $(KIT_MODELS)
	rm -rf $(BAD_RESET_DIR) && mkdir -p $(BAD_RESET_DIR)/rtl
	cp $(DESIGN_FILES) $(BAD_RESET_DIR)/rtl/
	sed -i 's/if (reset || flush) begin/if (flush) begin/' $(BAD_RESET_DIR)/rtl/cfo_estimator_fifo.sv
	! cmp -s rtl/cfo_estimator_fifo.sv $(BAD_RESET_DIR)/rtl/cfo_estimator_fifo.sv
	set -o pipefail; ! $(call reset_xcheck,$(BAD_RESET_DIR),$(addprefix $(BAD_RESET_DIR)/rtl/,$(notdir $(DESIGN_FILES)))) \
	    | tee $(BAD_RESET_DIR)/result.txt
	grep -q '^FAIL o_mac_desc_ready' $(BAD_RESET_DIR)/result.txt

# Every second LVT logic cell of the layout becomes its SLVT twin; a missing DEF must fail too.
BAD_CELLS_DIR := $(CHECKS_BUILD)/bad_cells
check-cells-bad: $(FLOW_BUILD)/$(CHECKS_STAGE).odb
	@mkdir -p $(BAD_CELLS_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && /_ASAP7_75t_L / && !/TAPCELL/ && (++count % 2) { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
	    $(CHECKS_DEF) > $(BAD_CELLS_DIR)/slvt.def
	set -o pipefail; ! $(call check_cells,$(BAD_CELLS_DIR)/slvt.def) | tee $(BAD_CELLS_DIR)/result.txt
	grep -q '^check_cells: FAIL (SLVT share' $(BAD_CELLS_DIR)/result.txt
	set -o pipefail; ! $(call check_cells,$(BAD_CELLS_DIR)/missing.def) | tee $(BAD_CELLS_DIR)/missing.txt
	grep -q '^check_cells: FAIL (no DEF' $(BAD_CELLS_DIR)/missing.txt
