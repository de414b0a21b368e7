foreach name {PAIRS_MODE PAIRS_CORNER PAIRS_SDC PAIRS_INPUT PAIRS_SPEF PAIRS_TABLE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set mode $::env(PAIRS_MODE)
set corner $::env(PAIRS_CORNER)

# EXPECTED PAIRS
# Every ordered pair of clk_dsp, clk_h and clk_q that the logic joins is timed at the real ratio of the
# three clocks, setup and hold. The estimator never meets the gearbox, so clk_h and clk_q are joined only
# where a scan chain passes from one of their trees to the other through a lockup latch, which the
# stitching may or may not do. clk_ring meets clk_dsp and clk_h only through the ring node's handshakes, whose paths the
# constraints bound by set_max_delay and leave without a hold check. In shift mode only clk_scan runs.
# A pair that is timed but not listed fails, and so does one that has paths but none of them timed.
set required {
    func {
        clk_dsp/clk_dsp {setup hold} clk_dsp/clk_h {setup hold} clk_dsp/clk_q {setup hold}
        clk_h/clk_dsp {setup hold} clk_h/clk_h {setup hold}
        clk_q/clk_dsp {setup hold} clk_q/clk_q {setup hold}
        clk_ring/clk_ring {setup hold}
        clk_ring/clk_dsp setup clk_ring/clk_h setup clk_dsp/clk_ring setup clk_h/clk_ring setup
    }
    shift {
        clk_scan/clk_scan {setup hold}
    }
}
set allowed {
    func {
        clk_q/clk_h {setup hold} clk_h/clk_q {setup hold}
    }
    shift {}
}
set cut {
    func {
        clk_ring/clk_dsp hold clk_ring/clk_h hold clk_dsp/clk_ring hold clk_h/clk_ring hold
    }
    shift {}
}

# DESIGN
# One corner a session, so that the divided clocks' latencies come from this corner alone.
source [file dirname [info script]]/../flow/platform.tcl
define_corners $corner
foreach lib [list {*}[corner_libs $corner] {*}$macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(PAIRS_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PAIRS_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(PAIRS_SPEF)

# Time from the launching to the capturing clock edge of the pair's worst path.
proc edge_window {from to path_delay} {
    with_output_to_variable text {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay -format full -digits 3 \
            -group_path_count 1
    }
    # A path under set_max_delay -ignore_clock_latency shows its bound in place of the clock edges.
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay} $text -> bound]} { return "max $bound" }
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] < 4} { error "no clock edges or bound in the report of $from to $to" }
    format %.1f [expr {[lindex $edges 3] - [lindex $edges 1]}]
}

# PAIRS
# The worst path of each pair and check, with its endpoint and the time from the launching to the
# capturing edge, which shows the ratio at which the pair is timed.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set rows {}
set failures {}
if {![dict exists $required $mode]} { error "no expected pairs for mode $mode" }
set wanted [dict get $required $mode]
set optional [dict get $allowed $mode]
set cut_pairs [dict get $cut $mode]
foreach from $clocks {
    foreach to $clocks {
        set pair $from/$to
        foreach {check path_delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
                           -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} continue
                if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
            }
            set is_expected [expr {[dict exists $wanted $pair] && $check in [dict get $wanted $pair]}]
            set is_allowed [expr {$is_expected || ([dict exists $optional $pair] && $check in [dict get $optional $pair])}]
            if {$worst eq ""} {
                if {$is_expected} {
                    lappend failures "$pair $check: no path reported"
                    lappend rows [format "%-9s %-9s %-5s %10s  expected, none reported" $from $to $check none]
                } elseif {[dict exists $cut_pairs $pair] && $check in [dict get $cut_pairs $pair]} {
                    lappend rows [format "%-9s %-9s %-5s %10s  no check, set_false_path -hold" $from $to $check none]
                } elseif {!$is_allowed} {
                    # A pair that no constraint cuts must have no path at all, timed or not.
                    set open [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
                                  -unconstrained -group_path_count 1]
                    if {[llength $open]} { lappend failures "$pair $check: paths exist but none is timed" }
                }
                continue
            }
            set slack [get_property $worst slack]
            set endpoint [get_full_name [get_property $worst endpoint]]
            set window [edge_window $from $to $path_delay]
            if {!$is_allowed} { lappend failures "$pair $check: timed but not listed" }
            if {$slack < 0} { lappend failures [format "%s %s: %.1f ps" $pair $check $slack] }
            lappend rows [format "%-9s %-9s %-5s %10.1f %10s  %s" $from $to $check $slack $window $endpoint]
        }
    }
}

# The listed pairs must all be clocks of this mode.
dict for {pair checks} [dict merge $wanted $optional] {
    lassign [split $pair /] from to
    if {$from ni $clocks || $to ni $clocks} { lappend failures "$pair: no such clocks in mode $mode" }
}

set file [open $::env(PAIRS_TABLE) w]
puts $file "clock pairs $mode $corner, [file tail $::env(PAIRS_INPUT)] with its extracted parasitics"
puts $file [format "%-9s %-9s %-5s %10s %10s  %s" launch capture check "slack ps" "window ps" endpoint]
puts $file [join $rows \n]
foreach failure $failures { puts $file "FAIL $failure" }
puts $file [expr {[llength $failures] ? "CLOCK PAIRS FAIL $mode $corner: [llength $failures]" : "CLOCK PAIRS PASS $mode $corner"}]
close $file
exit [expr {[llength $failures] ? 1 : 0}]
