set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
add_mode shift

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# ROOT DELAY TRIM
# Global routes foretell the clock wires better than placement did, so the last root delay stage of each
# mux is sized again for the insertion targets.
source [file dirname [info script]]/clocks.tcl
global_route -start_incremental
add_root_delay u_clocks/u_mux_dsp/u_cell clk_dsp $insertion_target clock_root_delay {estimate_parasitics -global_routing} 0
set ring_target [expr {([mean_arrival clk_dsp] + [mean_arrival clk_h]) / 2}]
add_root_delay u_clocks/u_mux_ring/u_cell clk_ring $ring_target ring_root_delay {estimate_parasitics -global_routing} 0

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin 5 -skip_vt_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_stage global_route

# DETAILED ROUTE
# The kit's LEF has no antenna rules, so no antenna repair runs.
detailed_route -output_drc $::env(FLOW_BUILD)/reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
flow_repair_routed $platform_dir/rcx_patterns.rules 3

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_stage route

# REPORTS
# The parasitics are kept beside the database for the clock report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/route.spef
read_spef $::env(FLOW_BUILD)/route.spef
report_stage route
