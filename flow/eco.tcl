set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
add_mode shift

set started [clock milliseconds]
set build $::env(FLOW_BUILD)
set input $::env(FLOW_INPUT)
set input_spef [file rootname $input].spef
set input_drc [file dirname $input]/reports/route_drc.rpt
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set scenes {func_slow func_fast shift_slow shift_fast}

# Hold buffers that flow/eco_ports.tcl found removable on input port paths, if that pass ran.
set port_buffers {}
if {[info exists ::env(ECO_PORTS_LIST)] && $::env(ECO_PORTS_LIST) ne ""} {
    set file [open $::env(ECO_PORTS_LIST)]
    set port_buffers [split [string trim [read $file]]]
    close $file
}

set log {}
proc log {line} {
    lappend ::log $line
    puts "eco: $line"
}
proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000.0} }
proc write_log {} {
    set file [open $::build/reports/eco_changes.txt w]
    puts $file [join $::log \n]
    close $file
}

# Worst setup and hold slack of each scene, in ps.
proc slacks {} {
    set figures {}
    foreach scene $::scenes {
        dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $figures
}
proc worst {figures index} {
    tcl::mathfunc::min {*}[lmap {scene pair} $figures { lindex $pair $index }]
}

# SLACK ON THE ROUTED DATABASE
foreach file [list $input_spef $input_drc] {
    if {![file exists $file]} { error "the routing stage left no $file" }
}
read_spef $input_spef
set before [slacks]
set worst_setup [worst $before 0]
set worst_hold [worst $before 1]
log [format "input %s: worst setup %.1f ps, worst hold %.1f ps, margins %s and %s ps" \
    $input $worst_setup $worst_hold $setup_margin $hold_margin]

# NOTHING TO MEND
# The routed database is passed on as it is, with its parasitics and router report, so that the
# output equals the input byte for byte. The copies get the current date, because a copy that kept the
# input's date would be older than the stage's stamp and make would redo the stage on every call.
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && ![llength $port_buffers]} {
    foreach {from to} [list $input $build/eco.odb [file rootname $input].def $build/eco.def \
                           $input_spef $build/eco.spef $input_drc $build/reports/eco_drc.rpt] {
        file copy -force $from $to
        file mtime $to [clock seconds]
    }
    log "nothing to mend: no cell, net or wire changed, eco.odb, eco.def and eco.spef are copies of the input"
    report_stage eco
    log [format "runtime %.1f s" [elapsed]]
    write_log
    exit 0
}

# SNAPSHOT
# Each instance's master, place and signal nets, to find what the repair changed.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
        dict set cells [$inst getName] [list $master [$inst getOrigin] [$inst getOrient] $nets]
    }
    return $cells
}
set original [snapshot]
log [format "snapshot of %d instances at %.1f s" [dict size $original] [elapsed]]

# REPAIR
remove_fillers
global_route -start_incremental
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
    log "hold buffers removed from input port paths: [llength $port_buffers]"
}
# After the port pass, a repair runs only where its own margin is missed, because the hold repair with
# both corners loaded would put the removed buffers back.
if {![llength $port_buffers] || $worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_cell_moves
}
if {![llength $port_buffers] || $worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_vt_swap -skip_cell_moves
}
log [format "repair done at %.1f s" [elapsed]]

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the placer legalizes, so only what the repair made or resized can move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $original $name] master origin
    if {[[$inst getMaster] getName] eq $master && [$inst getOrigin] eq $origin} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGES
set repaired [snapshot]
set added {}
set removed {}
set resized {}
set moved {}
set reconnected 0
set touched {}
foreach name [lsort -unique [concat [dict keys $original] [dict keys $repaired]]] {
    set old [expr {[dict exists $original $name] ? [dict get $original $name] : ""}]
    set new [expr {[dict exists $repaired $name] ? [dict get $repaired $name] : ""}]
    if {$old eq $new} continue
    if {$old eq ""} {
        dict incr added [lindex $new 0]
    } elseif {$new eq ""} {
        dict incr removed [lindex $old 0]
    } elseif {[lindex $old 0] ne [lindex $new 0]} {
        dict incr resized "[lindex $old 0] to [lindex $new 0]"
    } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
        lappend moved $name
    } else {
        # A cell that kept its master and place touches only the nets it was moved between, so that
        # the clock and scan enable nets of a flop behind a new hold buffer keep their wires.
        incr reconnected
        set old_nets [lindex $old 3]
        set new_nets [lindex $new 3]
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
            set before_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set after_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
            if {$before_net ne $after_net} {
                dict set touched $before_net 1
                dict set touched $after_net 1
            }
        }
        continue
    }
    foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] { dict set touched $net 1 }
}
set total_added [tcl::mathop::+ 0 {*}[dict values $added]]
set total_removed [tcl::mathop::+ 0 {*}[dict values $removed]]
set total_resized [tcl::mathop::+ 0 {*}[dict values $resized]]
log "cells added $total_added, removed $total_removed, resized $total_resized, moved alone [llength $moved], reconnected $reconnected"
dict for {master count} $added { log [format "  added   %5d %s" $count $master] }
dict for {master count} $removed { log [format "  removed %5d %s" $count $master] }
dict for {change count} $resized { log [format "  resized %5d %s" $count $change] }

# WIRES OF CHANGED NETS
# Nets whose pins changed or moved lose their wires, so the router draws them again from new guides.
set rerouted 0
dict unset touched ""
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
log "nets rerouted $rerouted"
global_route -end_incremental
log [format "global routes updated at %.1f s" [elapsed]]

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
log [format "detailed route done at %.1f s" [elapsed]]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set after [slacks]
log "slack by scene, ps: setup before, after; hold before, after"
foreach scene $scenes {
    lassign [dict get $before $scene] setup_before hold_before
    lassign [dict get $after $scene] setup_after hold_after
    log [format "  %-10s %8.1f %8.1f   %8.1f %8.1f" $scene $setup_before $setup_after $hold_before $hold_after]
}
report_stage eco
log [format "runtime %.1f s" [elapsed]]
write_log
