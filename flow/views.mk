# SETTINGS
# flow/flow.mk must be included first, for the stages and the tool commands. Every view comes from the
# ECO stage, the last layout stage, whose DEF sign-off judges and whose database the GDS streams.
VIEWS_STAGE    := eco
VIEWS_DIR      ?= $(FLOW_BUILD)/views
VIEWS_RUN      ?= build/signoff/golmud_cfo
VIEWS_MODES    ?= func shift
VIEWS_CORNERS  ?= SS TT FF
VIEWS_INSTANCE ?= u_$(DESIGN_TOP)
VIEWS_THREADS  ?= 4
# About 1% of the clk_dsp period. The model takes the slew at its input pins and the flat block the
# port's own net, which moved the scan inputs' setup slack by up to 5.5 ps.
VIEWS_CHECK_TOLERANCE ?= 7.0
# The reset bound ignores clock latency, and the model's reset arcs hold the block's own, so the model
# reads that bound far too loose. It stays in the comparison as a listed miss.
VIEWS_CHECK_KNOWN ?= resets:setup

VIEWS_INPUT := $(FLOW_BUILD)/$(VIEWS_STAGE).odb
VIEWS_DEF   := $(FLOW_BUILD)/$(VIEWS_STAGE).def
VIEWS_SPEF  := $(VIEWS_DIR)/$(DESIGN_TOP).spef
VIEWS_NAMES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS  := $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(name).lib)
VIEWS_SDCS  := $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(name).sdc $(VIEWS_DIR)/model/$(DESIGN_TOP)_$(name).sdc)
VIEWS_CHECK := $(FLOW_BUILD)/views_check

# $(call views_mode,NAME), $(call views_corner,NAME) and $(call views_sdc,NAME) for a name such as func_SS.
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_sdc = $(if $(filter shift,$(call views_mode,$(1))),$(SDC_SHIFT),$(SDC_FUNC))

# $(call views_session,SCRIPT,LOG): one layout session at the views' thread count, its log kept.
views_layout = $(let FLOW_THREADS,$(VIEWS_THREADS),$(call layout_command,$(1)))
views_session = $(call views_layout,$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: views views-layout views-gds views-lef views-lib views-netlist views-spef views-sdc views-pins \
	views-check views-check-bad clock-pairs clock-pairs-bad

views: views-layout views-gds views-lef views-netlist views-sdc views-lib views-pins
views-gds: $(VIEWS_DIR)/$(DESIGN_TOP).gds
views-lef: $(VIEWS_DIR)/$(DESIGN_TOP).lef
views-netlist views-spef: $(VIEWS_DIR)/$(DESIGN_TOP).v
views-sdc: $(VIEWS_SDCS)
views-lib: $(VIEWS_LIBS)
views-pins: $(VIEWS_DIR)/pin_order.txt

# LAYOUT
# The views must come from the layout that sign-off judged. When a sign-off run is at hand, its DEF must
# equal the stage's DEF, comment lines aside; the file says which layout was used.
views-layout: $(VIEWS_DEF)
	@mkdir -p $(VIEWS_DIR)
	@digest=$$(grep -v '^#' $(VIEWS_DEF) | sha256sum | cut -d' ' -f1); \
	if [ -f $(VIEWS_RUN)/layout/final.def ]; then \
	    run=$$(grep -v '^#' $(VIEWS_RUN)/layout/final.def | sha256sum | cut -d' ' -f1); \
	    if [ "$$run" != "$$digest" ]; then echo "views: $(VIEWS_RUN) judged another layout than $(VIEWS_DEF)"; exit 1; fi; \
	    note="equal to the DEF of the sign-off run in $(VIEWS_RUN)"; \
	else \
	    note="no sign-off run in $(VIEWS_RUN) to compare with"; \
	fi; \
	echo "$(VIEWS_DEF) sha256 $$digest, $$note" | tee $(VIEWS_DIR)/layout.txt

# GDS
# The flow's own GDS, which must stream the same stage as the other views.
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/final.gds
	@test -n "$(filter $(VIEWS_INPUT),$(GDS_INPUTS))" || { echo "views: the GDS does not stream $(VIEWS_INPUT)"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# LEF
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_INPUT) flow/views_lef.tcl flow/platform.tcl
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_LEF=$@ $(call views_session,flow/views_lef.tcl,$(VIEWS_DIR)/lef.log)
	@tail -1 $(VIEWS_DIR)/lef.log

# NETLISTS AND PARASITICS
$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).physical.v $(VIEWS_SPEF) &: $(VIEWS_INPUT) \
	    flow/views_netlist.tcl flow/platform.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_INPUT=$< VIEWS_DIR=$(VIEWS_DIR) $(call views_session,flow/views_netlist.tcl,$(VIEWS_DIR)/netlist.log)
	@tail -1 $(VIEWS_DIR)/netlist.log

# SDC
# The committed constraints of each mode are read on the layout at one corner, and every port budget is
# written out as a number that holds its clock's latency. The same session gives the SDC that a top
# puts around the timing model.
$(VIEWS_DIR)/budgets_%.tsv: $(VIEWS_INPUT) $(VIEWS_SPEF) $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl flow/platform.tcl
	@mkdir -p $(@D)
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(call views_sdc,$*) VIEWS_MODE=$(call views_mode,$*) \
	    VIEWS_CORNER=$(call views_corner,$*) VIEWS_BUDGETS=$@ \
	    $(call views_session,flow/views_sdc.tcl,$(VIEWS_DIR)/budgets_$*.log)

.SECONDARY: $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/budgets_$(name).tsv)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(VIEWS_DIR)/model/$(DESIGN_TOP)_%.sdc &: $(VIEWS_DIR)/budgets_%.tsv scripts/views_sdc.py
	@mkdir -p $(VIEWS_DIR)/model
	python3 scripts/views_sdc.py --sdc $(call views_sdc,$*) --budgets $< --mode $(call views_mode,$*) \
	    --corner $(call views_corner,$*) --instance $(VIEWS_INSTANCE) --out $(VIEWS_DIR)/$(DESIGN_TOP)_$*.sdc \
	    --model-out $(VIEWS_DIR)/model/$(DESIGN_TOP)_$*.sdc

# LIBERTY
# One session for each mode and corner, from the hand-off SDC less its set_driving_cell lines, because
# the model would count the clock port's driver into every arc.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(VIEWS_SPEF) $(VIEWS_INPUT) flow/views_lib.tcl flow/platform.tcl
	grep -v '^ *set_driving_cell' $< > $(VIEWS_DIR)/liberty_$*.sdc
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_DIR)/liberty_$*.sdc \
	    VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_LIB=$@ \
	    $(call views_session,flow/views_lib.tcl,$(VIEWS_DIR)/liberty_$*.log)
	@tail -1 $(VIEWS_DIR)/liberty_$*.log

$(VIEWS_DIR)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# CHECK OF THE VIEWS
# The block is timed through its Liberty model and LEF in a test top with the model SDC, and each port
# group's worst setup and hold slack must lie within VIEWS_CHECK_TOLERANCE ps of flat timing of the
# routed block under the hand-off SDC, mode by mode and corner by corner. Flat timing under the
# committed SDC is shown beside them and not judged.
# $(call views_side,SIDE,NAME,LIB,SDC,TABLE): one side of the comparison for mode and corner NAME.
views_side = VIEWS_SIDE=$(1) VIEWS_MODE=$(call views_mode,$(2)) VIEWS_CORNER=$(call views_corner,$(2)) \
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef VIEWS_LIB=$(3) \
	VIEWS_SDC=$(4) VIEWS_WRAPPER=$(VIEWS_CHECK)/test_top.v VIEWS_TABLE=$(5) \
	$(call views_session,scripts/views_check.tcl,$(5:.txt=.log))

$(VIEWS_CHECK)/test_top.v: $(VIEWS_DIR)/$(DESIGN_TOP).v scripts/views_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/views_wrapper.py --netlist $< --top $(DESIGN_TOP) --instance $(VIEWS_INSTANCE) --out $@

$(VIEWS_CHECK)/flat_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(VIEWS_SPEF) $(VIEWS_INPUT) scripts/views_check.tcl
	@mkdir -p $(@D)
	$(call views_side,flat,$*,,$<,$@)

$(VIEWS_CHECK)/committed_%.txt: $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_SPEF) $(VIEWS_INPUT) scripts/views_check.tcl
	@mkdir -p $(@D)
	$(call views_side,committed,$*,,$(call views_sdc,$*),$@)

$(VIEWS_CHECK)/model_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/model/$(DESIGN_TOP)_%.sdc \
	    $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_CHECK)/test_top.v scripts/views_check.tcl
	@mkdir -p $(@D)
	$(call views_side,model,$*,$<,$(VIEWS_DIR)/model/$(DESIGN_TOP)_$*.sdc,$@)

views_compare = python3 scripts/views_compare.py --dir $(1) --names $(2) --tolerance $(VIEWS_CHECK_TOLERANCE) \
	--known $(VIEWS_CHECK_KNOWN)

views-check: $(foreach name,$(VIEWS_NAMES),$(foreach side,flat committed model,$(VIEWS_CHECK)/$(side)_$(name).txt))
	set -o pipefail; $(call views_compare,$(VIEWS_CHECK),$(VIEWS_NAMES)) | tee $(VIEWS_CHECK)/result.txt

# A copy of the func SS model whose o_fec arcs are all 30 ps slower must fail the comparison on the
# o_fec group, and on nothing else. The layout check must fail on a sign-off run of another layout.
VIEWS_BAD := $(VIEWS_CHECK)/bad
views-check-bad: $(VIEWS_CHECK)/flat_func_SS.txt $(VIEWS_CHECK)/committed_func_SS.txt \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_func_SS.lib $(VIEWS_DIR)/model/$(DESIGN_TOP)_func_SS.sdc $(VIEWS_CHECK)/test_top.v \
	    scripts/views_bad_lib.py
	@mkdir -p $(VIEWS_BAD)
	python3 scripts/views_bad_lib.py --lib $(VIEWS_DIR)/$(DESIGN_TOP)_func_SS.lib --pins 'o_fec_*' --add 30 \
	    --out $(VIEWS_BAD)/$(DESIGN_TOP)_func_SS.lib
	cp $(VIEWS_CHECK)/flat_func_SS.txt $(VIEWS_CHECK)/committed_func_SS.txt $(VIEWS_BAD)/
	$(call views_side,model,func_SS,$(VIEWS_BAD)/$(DESIGN_TOP)_func_SS.lib,$(VIEWS_DIR)/model/$(DESIGN_TOP)_func_SS.sdc,$(VIEWS_BAD)/model_func_SS.txt)
	set -o pipefail; ! $(call views_compare,$(VIEWS_BAD),func_SS) | tee $(VIEWS_BAD)/result.txt
	grep -Eq '^FAIL +func_SS +o_fec +setup ' $(VIEWS_BAD)/result.txt
	test "$$(grep -E '^FAIL +func_SS ' $(VIEWS_BAD)/result.txt | grep -Evc '^FAIL +func_SS +o_fec ')" = 0
	@# A sign-off run that judged the placed layout in place of the ECO stage must stop the views.
	@mkdir -p $(VIEWS_BAD)/run/layout
	cp $(FLOW_BUILD)/place.def $(VIEWS_BAD)/run/layout/final.def
	! $(MAKE) --no-print-directory views-layout VIEWS_RUN=$(VIEWS_BAD)/run VIEWS_DIR=$(VIEWS_BAD)/views > $(VIEWS_BAD)/layout.txt 2>&1
	grep -q 'judged another layout' $(VIEWS_BAD)/layout.txt

# CLOCK PAIRS
# Worst setup and hold slack of every ordered pair of clocks, each mode at each corner, one corner a
# session, on the stage's extracted parasitics. Any negative or missing pair fails the target.
CLOCK_PAIRS_DIR := $(FLOW_BUILD)/clock_pairs
clock-pairs: $(VIEWS_INPUT) $(VIEWS_SPEF) scripts/clock_pairs.tcl
	@mkdir -p $(CLOCK_PAIRS_DIR)
	@status=0; \
	for name in $(VIEWS_NAMES); do \
	    mode=$${name%_*}; sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	    PAIRS_MODE=$$mode PAIRS_CORNER=$${name#*_} PAIRS_SDC=$$sdc PAIRS_INPUT=$(VIEWS_INPUT) PAIRS_SPEF=$(VIEWS_SPEF) \
	        PAIRS_TABLE=$(CLOCK_PAIRS_DIR)/$$name.txt \
	        $(call views_layout,scripts/clock_pairs.tcl) > $(CLOCK_PAIRS_DIR)/$$name.log 2>&1 || status=1; \
	    if [ -s $(CLOCK_PAIRS_DIR)/$$name.txt ]; then cat $(CLOCK_PAIRS_DIR)/$$name.txt; \
	    else echo "CLOCK PAIRS FAIL $$name: no table, see $(CLOCK_PAIRS_DIR)/$$name.log"; status=1; fi; \
	    echo; \
	done; \
	exit $$status

# The committed functional SDC with a false path from clk_dsp to clk_h added must fail, at the SS
# corner, on that pair alone.
CLOCK_PAIRS_BAD := $(CLOCK_PAIRS_DIR)/bad
clock-pairs-bad: $(VIEWS_INPUT) $(VIEWS_SPEF) scripts/clock_pairs.tcl $(SDC_FUNC)
	@mkdir -p $(CLOCK_PAIRS_BAD)
	{ cat $(SDC_FUNC); echo 'set_false_path -from [get_clocks clk_dsp] -to [get_clocks clk_h]'; } > $(CLOCK_PAIRS_BAD)/func.sdc
	! PAIRS_MODE=func PAIRS_CORNER=SS PAIRS_SDC=$(CLOCK_PAIRS_BAD)/func.sdc PAIRS_INPUT=$(VIEWS_INPUT) PAIRS_SPEF=$(VIEWS_SPEF) \
	    PAIRS_TABLE=$(CLOCK_PAIRS_BAD)/func_SS.txt $(call views_layout,scripts/clock_pairs.tcl) > $(CLOCK_PAIRS_BAD)/func_SS.log 2>&1
	grep '^FAIL\|^CLOCK PAIRS' $(CLOCK_PAIRS_BAD)/func_SS.txt
	grep -q '^FAIL clk_dsp/clk_h setup: no path reported' $(CLOCK_PAIRS_BAD)/func_SS.txt
	grep -q '^FAIL clk_dsp/clk_h hold: no path reported' $(CLOCK_PAIRS_BAD)/func_SS.txt
	test "$$(grep -c '^FAIL' $(CLOCK_PAIRS_BAD)/func_SS.txt)" = 2
