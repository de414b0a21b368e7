set failures 0
proc verdict {name ok detail} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
# A check that stops on an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} { verdict $name 0 "could not run: $message" }
}

# TARGETS
# Insertion delay is the mean arrival of the rising edge at the registers, midway between early and late.
set insertion_target {clk_dsp 380.0 clk_h 450.0 clk_q 450.0}
set insertion_band 20.0
set skew_limit 60.0
set crossing_limit 60.0
set skew_clocks {clk_dsp clk_h clk_q clk_ring}
set synchronous_clocks {clk_dsp clk_h clk_q}

# DESIGN
# One corner a session, because a divided clock's latency mixes the corners when several are loaded.
source [file dirname [info script]]/../flow/platform.tcl
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib [list {*}[expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {*}$macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(CLOCK_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A routed design is timed on the parasitics that its stage extracted and kept beside it.
set spef [file rootname $::env(CLOCK_INPUT)].spef
if {$routed} {
    if {![file exists $spef]} { error "no parasitics for a routed design: $spef" }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "clock report: $::env(CLOCK_INPUT), $corner corner, [expr {$routed ? "extracted wires" : "placement estimate"}]"

# SINKS
# Register clock pins and memory clock pins of each clock, with their arrival in ps.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "INF" || $early eq "INF" || $late eq "" || $early eq ""} { return "" }
    expr {($late + $early) / 2.0}
}

set arrivals {}
set memories {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} {
        lappend unclocked $name
        continue
    }
    set clock [lindex $clocks 0]
    if {$clock ni $skew_clocks} continue
    dict set arrivals $clock $name $time
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} { dict set memories $name $clock }
}

proc stats {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [lindex $sorted 0] [lindex $sorted end]
}

check clock_pins {
    verdict clock_pins [expr {![llength $unclocked]}] [expr {[llength $unclocked] ? "[llength $unclocked] without one clock and an arrival: [join [lrange $unclocked 0 4] "; "]" : "every register and memory clock pin has one clock and an arrival"}]
}

# INSERTION AND SKEW
puts ""
puts [format "  %-9s %7s %9s %9s %9s %9s %9s" clock sinks mean earliest latest skew memories]
foreach clock $skew_clocks {
    if {![dict exists $arrivals $clock]} continue
    set all [dict get $arrivals $clock]
    set registers [dict filter $all script {pin time} { expr {![dict exists $memories $pin]} }]
    set on_memories [dict filter $all script {pin time} { dict exists $memories $pin }]
    lassign [stats [dict values $registers]] mean earliest latest
    lassign [stats [dict values $all]] - first last
    set memory_range "-"
    if {[dict size $on_memories]} {
        lassign [stats [dict values $on_memories]] - memory_first memory_last
        set memory_range [format "%.1f..%.1f" $memory_first $memory_last]
    }
    puts [format "  %-9s %7d %9.1f %9.1f %9.1f %9.1f %s" $clock [dict size $all] $mean $first $last [expr {$last - $first}] $memory_range]
    dict set means $clock $mean
    dict set skews $clock [expr {$last - $first}]
}
puts ""

if {$corner eq "slow"} {
    dict for {clock target} $insertion_target {
        check insertion_$clock {
            set mean [dict get $means $clock]
            verdict insertion_$clock [expr {abs($mean - $target) <= $insertion_band}] \
                [format "mean %.1f ps, target %.0f +/- %.0f ps" $mean $target $insertion_band]
        }
    }
}
foreach clock $skew_clocks {
    check skew_$clock {
        set skew [dict get $skews $clock]
        verdict skew_$clock [expr {$skew <= $skew_limit}] [format "%.1f ps over registers and memories, limit %.0f ps" $skew $skew_limit]
    }
}

# CROSSING FLOPS
# Each register that captures from another of the synchronous clocks is paired with every register of that
# clock in its fan-in. The pair's arrivals may differ by the crossing limit at most.
proc clock_of {pin} {
    foreach clock $::synchronous_clocks {
        if {[dict exists $::arrivals $clock $pin]} { return $clock }
    }
    return ""
}
check crossing_flops {
    set pairs 0
    set worst 0.0
    set worst_pair ""
    set over 0
    set seen {}
    foreach from $synchronous_clocks {
        foreach to $synchronous_clocks {
            if {$from eq $to} continue
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set capture [get_property $end endpoint_clock_pin]
                if {$capture eq "" || [get_property [get_property $end endpoint] is_port]} continue
                set capture [get_full_name $capture]
                if {[dict exists $seen $from,$capture]} continue
                dict set seen $from,$capture 1
                if {![dict exists $arrivals $to $capture]} continue
                set capture_time [dict get $arrivals $to $capture]
                foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only] {
                    set name [get_full_name $start]
                    if {![dict exists $arrivals $from $name]} continue
                    set gap [expr {abs($capture_time - [dict get $arrivals $from $name])}]
                    incr pairs
                    if {$gap > $crossing_limit} { incr over }
                    if {$gap > $worst} {
                        set worst $gap
                        set worst_pair "$name ($from) to $capture ($to)"
                    }
                }
            }
        }
    }
    verdict crossing_flops [expr {$pairs > 0 && $over == 0}] \
        [format "%d pairs, %d over %.0f ps, largest %.1f ps: %s" $pairs $over $crossing_limit $worst $worst_pair]
}

# SLACK BY CLOCK PAIR
# Setup is judged at the slow corner and hold at the fast one. A pair of different synchronous clocks with
# no timed path counts as excluded.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$corner eq "slow" ? "setup" : "hold"}]
puts ""
puts [format "  %-9s %-9s %10s %9s" launch capture "$check_name ps" endpoints]
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach from $clocks {
    foreach to $clocks {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
                      -group_path_count 1000000 -endpoint_path_count 1]
        set cross [expr {$from ne $to && $from in $synchronous_clocks && $to in $synchronous_clocks}]
        if {![llength $ends]} {
            if {$cross} { puts [format "  %-9s %-9s %10s %9d" $from $to "no path" 0] }
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        puts [format "  %-9s %-9s %10.1f %9d" $from $to $worst [llength $ends]]
        dict set pair_slack $from,$to $worst
    }
}
puts ""
foreach from $synchronous_clocks {
    foreach to $synchronous_clocks {
        if {$from eq $to} continue
        check ${check_name}_$from/$to {
            if {[dict exists $pair_slack $from,$to]} {
                set slack [dict get $pair_slack $from,$to]
                verdict ${check_name}_$from/$to [expr {$slack >= 0}] [format "worst %.1f ps" $slack]
            } else {
                # A pair with no register path between them has nothing to exclude.
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay -unconstrained -group_path_count 1]
                verdict ${check_name}_$from/$to [expr {![llength $paths]}] [expr {[llength $paths] ? "paths exist but none is timed" : "no path between them"}]
            }
        }
    }
}
check ${check_name}_all {
    set worst [tcl::mathfunc::min {*}[dict values $pair_slack]]
    verdict ${check_name}_all [expr {$worst >= 0}] [format "worst %.1f ps over every pair of clocks" $worst]
}

puts [expr {$failures ? "CLOCK REPORT FAIL: $failures" : "CLOCK REPORT PASS"}]
exit [expr {$failures ? 1 : 0}]
