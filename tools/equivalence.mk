# SETTINGS
# flow/flow.mk must be included first, for the tool commands, the design files and the flow's stages.
EQ_BUILD     ?= build/eq
EQ_THREADS   ?= 4
EQ_BUDGET    ?= 1800
EQ_STAGE     ?= route
EQ_DEF       ?= $(FLOW_BUILD)/$(EQ_STAGE).def
EQ_CLOCKS    ?= clk_dsp clk_ring clk_scan
EQ_HELD_LOW  ?= scan_en test_mode
EQ_CUT_PORTS ?= scan_out

.PHONY: equivalence equivalence-bad

# $(call eq_layout,SCRIPT): the layout tool on one script, at the equivalence thread count.
eq_layout = $(let FLOW_THREADS,$(EQ_THREADS),$(call layout_command,$(1)))

# INPUTS
# $(call eq_prepare,DIR,DEF): the netlist of DEF, the reference and the job in DIR. The scan outputs
# leave both designs, since the RTL ties them to 0 and layout drives them from the chains.
define eq_prepare
	rm -rf $(1) && mkdir -p $(1)/in
	NETLIST_DEF=$(2) NETLIST_OUT=$(1)/netlist.v NETLIST_CUT='$(addsuffix *,$(EQ_CUT_PORTS))' \
	    NETLIST_CUT_OUT=$(1)/in/netlist.v $(call eq_layout,scripts/routed_netlist.tcl) > $(1)/netlist.log 2>&1 \
	    || { tail -20 $(1)/netlist.log; exit 1; }
	libraries=$$(echo 'source flow/platform.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh) \
	    && $(call reference_command,$(DESIGN_TOP),$(1)/in/reference.v,--findings $(1)/in/reference.findings \
	        $(addprefix --remove-port ,$(EQ_CUT_PORTS)) $(addprefix -G ,$(DESIGN_PARAMETERS)) \
	        --threads $(EQ_THREADS) $$(printf -- '--lib %s ' $$libraries) $(DESIGN_FILES)) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(FLOW_BUILD)/synth/stages $(1)/in/stages
	tclsh tools/equivalence_job.tcl $(1)/job.yaml $(DESIGN_TOP) $(EQ_THREADS) $(EQ_BUDGET) '$(EQ_CLOCKS)' '$(EQ_HELD_LOW)'
endef

# PROOF
# $(call eq_prove,DIR): the job of DIR, run in its real folder because the tool refuses a path through
# a symbolic link (build/ is one). Exit 0 alone is a pass: 1 is a difference, 2 no answer, 3 to 5 a
# refused input or a tool that could not run.
define eq_prove
	@start=$$(date +%s); status=0; \
	( cd "$$(realpath $(1))" && exec $(call equivalence_command,job.yaml) ) > $(1)/result.log 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(1)/result.log; \
	grep -h 'Verdict' $(1)/result.log || tail -20 $(1)/result.log; \
	echo "equivalence $(notdir $(1)): exit $$status, $$(( $$(date +%s) - start )) s, log $(1)/result.log"; \
	echo $$status > $(1)/status
endef

equivalence: $(FLOW_BUILD)/$(EQ_STAGE).odb $(FLOW_BUILD)/synth.v
	$(call eq_prepare,$(EQ_BUILD)/$(EQ_STAGE),$(EQ_DEF))
	$(call eq_prove,$(EQ_BUILD)/$(EQ_STAGE))
	@test "$$(cat $(EQ_BUILD)/$(EQ_STAGE)/status)" = 0

# BAD INPUTS
# Two netlist copies, each with one gate of the opposite function. The gate behind the port buffer of
# o_fec_data[0] must give a difference (exit 1). The first XOR2 of the netlist lies deep in the datapath,
# and any end but a pass is taken there, because a real fault can also end as no answer (exit 2).
EQ_BAD_OUTPUT   := $(EQ_BUILD)/bad_output
EQ_BAD_DATAPATH := $(EQ_BUILD)/bad_datapath

# $(call eq_swap,DIR,KIND,NAME): one gate of DIR's netlist swapped by scripts/netlist_swap.tcl.
define eq_swap
	tclsh scripts/netlist_swap.tcl $(2) '$(3)' $(1)/in/netlist.v $(1)/in/swapped.v
	mv $(1)/in/swapped.v $(1)/in/netlist.v
endef

equivalence-bad: $(FLOW_BUILD)/$(EQ_STAGE).odb $(FLOW_BUILD)/synth.v
	$(call eq_prepare,$(EQ_BAD_OUTPUT),$(EQ_DEF))
	rm -rf $(EQ_BAD_DATAPATH) && cp -r $(EQ_BAD_OUTPUT) $(EQ_BAD_DATAPATH)
	$(call eq_swap,$(EQ_BAD_OUTPUT),port,o_fec_data[0])
	$(call eq_swap,$(EQ_BAD_DATAPATH),cell,XOR2x2_ASAP7_75t_L)
	$(call eq_prove,$(EQ_BAD_OUTPUT))
	$(call eq_prove,$(EQ_BAD_DATAPATH))
	@test "$$(cat $(EQ_BAD_OUTPUT)/status)" = 1
	@test "$$(cat $(EQ_BAD_DATAPATH)/status)" != 0
