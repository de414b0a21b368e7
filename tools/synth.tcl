# SETTINGS
source flow/platform.tcl
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir $out_dir/stages

set_thread_count $::env(FLOW_THREADS)
read_liberty -dont_use $dont_use_cells [list {*}$slow_libs {*}$macro_libs]
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
flow_source $platform_dir/setRC.tcl

# Instance names keep the RTL hierarchy with '/', as the constraints and the floorplan name them.
set_flatten_separator /

# Registers stay as written, with their stored polarity, so sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT may serve at most 35% of the cells. A leakage price of 0.3 (0.04 by default) keeps synthesis
# well below that, which leaves room for the layout's repairs. The extra late derate on paths between
# registers is margin for what placement adds over the estimate.
set_layout_estimate -figures [list leak_price 0.3 derate $::env(SYNTH_DERATE)]

# RTL
set parameters {}
foreach assignment $::env(DESIGN_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$parameters $::env(DESIGN_FILES)

# A measurement run keeps the units named in SYNTH_KEEP as modules, each built in place with the timing
# of the whole design, so that their sizes can be read one by one. The flow's netlist is flat.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The clock muxes and clock gates are hand-placed kit cells and must reach layout untouched.
set_dont_touch [get_cells -hierarchical {u_clocks/*/u_cell u_clocks/*/u_inv}]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    report_design_area > $out_dir/units.txt
    stat > $out_dir/stat.txt
}
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
