# HOLD BUFFERS ON INPUT PORT PATHS
# The flow repairs with both corners in one session, where the input ports' budgets count from another
# reference arrival than with one corner loaded, as sign-off times them. Hold buffers of i_eq_data can
# then sit behind the gate of i_eq_valid and cost its setup. This pass, one corner a session, lists the
# last hold buffer ahead of each port endpoint that misses setup by the margin at the slow corner, and
# keeps the ones whose endpoint still meets hold by the margin at the fast corner without them.
source [file dirname [info script]]/platform.tcl
set corner $::env(ECO_PORTS_CORNER)
define_corners $corner
foreach lib [list {*}[expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {*}$macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef [file rootname $::env(FLOW_INPUT)].spef

set candidates $::env(FLOW_BUILD)/reports/eco_ports_candidates.txt
set chosen $::env(FLOW_BUILD)/reports/eco_ports.txt

# Hold buffers on a path, in path order.
proc hold_buffers {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]]} { lappend names $name }
    }
    return [lsort -unique $names]
}

if {$corner eq "slow"} {
    # SETUP AT THE SLOW CORNER
    set margin $::env(ECO_PORTS_SETUP_MARGIN)
    set lines {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port] != 1} continue
        set buffers [hold_buffers $path]
        if {![llength $buffers]} continue
        lappend lines [format "%s %.1f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] $buffers]
    }
    set file [open $candidates w]
    puts -nonewline $file [join $lines \n]
    close $file
    puts "eco_ports: [llength $lines] port endpoints below $margin ps at the slow corner with hold buffers on the path"
} else {
    # HOLD AT THE FAST CORNER
    # A buffer may go when every path through it keeps the margin without its delay. Each endpoint loses
    # at most one buffer, the one that leaves the most hold.
    set margin $::env(ECO_PORTS_HOLD_MARGIN)
    set removed {}
    set file [open $candidates]
    set entries [split [string trim [read $file]] \n]
    close $file
    foreach entry $entries {
        if {$entry eq ""} continue
        set end [lindex $entry 0]
        set setup [lindex $entry 1]
        set buffers [lrange $entry 2 end]
        if {[llength [lmap name $buffers { expr {$name in $removed ? $name : [continue]} }]]} {
            puts "eco_ports: $end setup $setup ps: a buffer on its path is already removed"
            continue
        }
        set best ""
        set best_left -1e9
        foreach name $buffers {
            set hold [get_property [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0] slack]
            set delay 0.0
            foreach transition {rise fall} {
                set in [get_property [get_pins $name/A] arrival_min_$transition]
                set out [get_property [get_pins $name/Y] arrival_min_$transition]
                set delay [expr {max($delay, $out - $in)}]
            }
            if {$hold - $delay > $best_left} {
                set best $name
                set best_left [expr {$hold - $delay}]
            }
        }
        set keep [expr {$best_left >= $margin}]
        puts [format "eco_ports: %s setup %s ps, %s leaves %.1f ps of hold: %s" $end $setup $best $best_left \
            [expr {$keep ? "removed" : "kept"}]]
        if {$keep} { lappend removed $best }
    }
    set file [open $chosen w]
    puts -nonewline $file [join $removed \n]
    close $file
    puts "eco_ports: [llength $removed] hold buffers to remove"
}
