foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(NETLIST_DEF)]} { error "no DEF at $::env(NETLIST_DEF)" }
file mkdir [file dirname $::env(NETLIST_OUT)]

# DESIGN
source [file dirname [info script]]/../flow/platform.tcl
foreach lib [list {*}$slow_libs {*}$macro_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# NETLIST
# Tap, filler and decap cells have no function and stay out.
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
puts "routed_netlist: [llength [$block getInsts]] instances in the DEF, netlist in $::env(NETLIST_OUT)"

# COPY WITHOUT SOME OUTPUTS
# NETLIST_CUT holds port patterns (scan_out*, say). Their ports are removed, and the nets behind them stay
# as wires, so the copy matches a reference that has no such outputs.
if {[info exists ::env(NETLIST_CUT)] && $::env(NETLIST_CUT) ne ""} {
    if {![info exists ::env(NETLIST_CUT_OUT)]} { error "NETLIST_CUT_OUT is not set" }
    set removed 0
    foreach pattern $::env(NETLIST_CUT) {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {[$bterm getIoType] ne "OUTPUT"} { error "[$bterm getName] is not an output" }
            odb::dbBTerm_destroy $bterm
            incr matched
        }
        if {$matched == 0} { error "no port matches $pattern" }
        incr removed $matched
    }
    write_verilog -remove_cells $physical_cells $::env(NETLIST_CUT_OUT)
    puts "routed_netlist: $removed ports removed, copy in $::env(NETLIST_CUT_OUT)"
}
