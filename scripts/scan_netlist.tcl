foreach name {CHECK_DEF CHECK_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(CHECK_DEF)]} { error "no DEF at $::env(CHECK_DEF)" }
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set chain_count 32

# DESIGN
source [file dirname [info script]]/../flow/platform.tcl
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# NETLIST
# Tap, filler and decap cells have no function, so they stay out of the simulation.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v

# CHAINS
# A chain is followed from scan_in[c] over SI and QN to scan_out[c]. Buffers, inverters and
# latches (lockup latches) pass the data on within the same shift cycle. Inversions count the
# flops, which all have an inverted output, and the inverters.
proc pass_through {master_name} {
    regexp {^(BUF|INV|CKINV|HB|DLL|DHL)} $master_name
}
proc inverting {master_name} {
    regexp {^(INV|CKINV)} $master_name
}

# The loads of a net, followed through cells that pass data on: SI pins found, ports reached and
# the inversions on the way to each.
proc loads_behind {net} {
    set found {}
    set ports {}
    set queue [list [list $net 0]]
    set seen [list $net]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[pass_through $master_name] && $pin_name in {A D}} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL" && $output ni $seen} {
                    lappend seen $output
                    lappend queue [list $output [expr {$inversions + [inverting $master_name]}]]
                }
            } elseif {$pin_name eq "SI"} {
                lappend found [list $inst $inversions]
            }
        }
    }
    return [list $found $ports]
}

set table [open $out_dir/chains.txt w]
puts $table "# chain flops inversions status first last"
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts $table "$chain 0 0 no_input - -"
        incr faults
        continue
    }
    set net [$port getNet]
    set flops 0
    set inversions 0
    set status ok
    set first -
    set last -
    set visited {}
    while 1 {
        lassign [loads_behind $net] next ports
        set out_ports [lsearch -all -inline -exact -index 0 $ports "scan_out\[$chain\]"]
        if {[llength $out_ports]} {
            if {[llength $next]} { set status branches }
            incr inversions [lindex $out_ports 0 1]
            break
        }
        if {[llength $next] == 0} {
            set status broken
            break
        }
        if {[llength $next] > 1} {
            set status branches
            break
        }
        lassign [lindex $next 0] inst path_inversions
        if {[dict exists $visited $inst]} {
            set status loops
            break
        }
        dict set visited $inst 1
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            set status "not_scan_flop:[[$inst getMaster] getName]"
            break
        }
        incr flops
        incr inversions [expr {$path_inversions + 1}]
        if {$first eq "-"} { set first [$inst getName] }
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set status broken
            break
        }
    }
    if {$status ne "ok"} { incr faults }
    puts $table [format "%d %d %d %s %s %s" $chain $flops $inversions $status [string map {" " _} $first] [string map {" " _} $last]]
}
close $table
puts "scan_netlist: netlist and [expr {$chain_count - $faults}] of $chain_count whole chains in $out_dir"
