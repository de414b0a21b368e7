# VIEWS
source [file dirname [info script]]/platform.tcl
foreach lib [list {*}$slow_libs {*}$fast_libs {*}$macro_libs] { read_liberty $lib }

if {[info exists ::env(FLOW_NETLIST)]} {
    read_lef $tech_lef
    foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(DESIGN_TOP)
} else {
    read_db $::env(FLOW_INPUT)
}

# MODES AND CORNERS
# Each mode is timed at both corners. The shift mode joins the functional one for the repairs behind the
# clock tree, so that its hold paths are repaired too. The memories have one typical view, read into
# both corners. Behind the tree the port budgets count from the tree's mean arrival, and the clocks are
# propagated.
proc read_mode_constraints {mode} {
    read_sdc -mode $mode $::env([string toupper SDC_$mode])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

set modes {}
proc add_mode {mode} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [list {*}$::slow_libs {*}$::macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [list {*}$::fast_libs {*}$::macro_libs]
    lappend ::modes $mode
    read_mode_constraints $mode
}

add_mode func
source $platform_dir/setRC.tcl
source $::env(LAYOUT_HOOKS)
flow_wire_estimates $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
# SLVT may serve at most 35% of the cells. Synthesis chooses the flavours, and repairs keep each cell's.
set_opt_config -keep_sizing_vt 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

proc write_stage {name} {
    write_db $::env(FLOW_BUILD)/$name.odb
    write_def $::env(FLOW_BUILD)/$name.def
}
