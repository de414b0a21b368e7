# VIEWS
source [file dirname [info script]]/platform.tcl

# The memories have one typical view, read into both corners.
define_corners slow fast
foreach lib [list {*}$slow_libs {*}$macro_libs] { read_liberty -corner slow $lib }
foreach lib [list {*}$fast_libs {*}$macro_libs] { read_liberty -corner fast $lib }

if {[info exists ::env(FLOW_NETLIST)]} {
    read_lef $tech_lef
    foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(DESIGN_TOP)
} else {
    read_db $::env(FLOW_INPUT)
}

# CONSTRAINTS
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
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
