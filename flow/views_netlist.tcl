foreach name {VIEWS_INPUT VIEWS_DIR} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set top $::env(DESIGN_TOP)
set out $::env(VIEWS_DIR)

# DESIGN
source [file dirname [info script]]/platform.tcl
foreach lib [list {*}$slow_libs {*}$macro_libs] { read_liberty $lib }
read_db $::env(VIEWS_INPUT)
set block [ord::get_db_block]

# NETLISTS
# The physical netlist keeps taps and fillers and the supply connections, for a layout-versus-schematic
# run at the top. The logical one leaves out every cell without a function.
write_verilog -include_pwr_gnd $out/$top.physical.v
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL} $out/$top.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every timing corner reads this one extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef

set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} { incr physical }
}
puts "views_netlist: [llength [$block getInsts]] instances, $physical of them taps and fillers, [llength [$block getNets]] nets"
