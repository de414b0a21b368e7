# WIRE ESTIMATES
# Estimates follow the extraction rules, so that the tree is balanced on the delays that it will have
# once routed.
proc flow_wire_estimates {rules} {
    set_extraction_rules_file $rules
}

# ELECTRICAL REPAIR
# -case_ports also builds the trees of the inputs under case analysis, test_mode and scan_en.
proc flow_repair_design {} {
    repair_design -case_ports
}

# CLOCK TREE
# Latencies set on clock pins are built into the tree as skew, and the tree keeps to the limits on
# unplanned skew and on slew at the registers. The clock muxes are not copied, so that each clock keeps
# one root behind which its root delay can be added.
proc flow_clock_tree {skew_limit sink_slew_limit} {
    clock_tree_synthesis -latency_as_skew -max_skew $skew_limit -max_sink_slew $sink_slew_limit -no_gate_clones
}

# REPAIR ON EXTRACTED WIRES
# Rounds of setup and hold repair on extracted parasitics, each routed and extracted again, and taken
# back if it ends worse.
proc flow_repair_routed {rules hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_vt_swap} -hold_args {-skip_vt_swap}
}
