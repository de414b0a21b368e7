#!/usr/bin/env tclsh
set usage "usage: reset_xcheck.tcl --files LIST --models FILE --rtl \"FILE ...\" --run COMMAND \[--hypotheses N\] \[--first-check CYCLES\]"
array set option {--hypotheses 4 --first-check 48}
foreach {name value} $argv {
    if {$name ni {--files --models --rtl --run --hypotheses --first-check}} {
        puts stderr $usage
        exit 2
    }
    set option($name) $value
}
foreach name {--files --models --rtl --run} {
    if {![info exists option($name)]} {
        puts stderr $usage
        exit 2
    }
}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "reset_xcheck: FAIL ([llength $::failures] faults)"
        exit 1
    }
    puts "reset_xcheck: PASS"
    exit 0
}

# INPUTS
set sources [list $option(--models) sim/fakeram_256x64.v sim/fakeram7_256x32.v {*}$option(--rtl) scripts/reset_xcheck.sv]
foreach path $sources {
    if {![file exists $path]} { fail "missing input $path" }
}
if {![llength $option(--rtl)]} { fail "no RTL files given" }
if {[llength $failures]} finish

# SIMULATION
file mkdir [file dirname $option(--files)]
set channel [open $option(--files) w]
puts $channel [join [list {*}$sources +define+HYPOTHESES=$option(--hypotheses) +first_check=$option(--first-check)] \n]
close $channel
set log [file rootname $option(--files)].log
puts "reset_xcheck: $option(--run) > $log"
if {[catch {exec {*}$option(--run) > $log 2>@1} message]} {
    fail "the simulation ended with an error: [lindex [split $message \n] 0]"
}

# RESULTS
set outputs {}
set ended 0
set channel [open $log]
foreach line [split [read $channel] \n] {
    if {[regexp {^OUTPUT (\w+) (control|data) unknown_samples (\d+) last_unknown_cycle (-?\d+) final (\w+)$} $line -> name kind count last final]} {
        dict set outputs $name [list $kind $count $last $final]
    }
    regexp {^RESETS asserted 0 released (\d+) strobe (\d+) checked (\d+) to (\d+)$} $line -> released strobe first last_cycle
    if {$line eq "END"} { set ended 1 }
}
close $channel
if {!$ended || ![info exists released]} {
    fail "the simulation gave no complete result (see $log)"
    finish
}
set expected {o_mac_desc_ready o_mac_rpt_valid o_fec_valid o_fec_sob o_fec_eob o_ring_frame o_ring_data o_fec_onu}
foreach name $expected {
    if {![dict exists $outputs $name]} { fail "no result for $name" }
}

puts "resets asserted at clk_dsp cycle 0, released at $released, strobe at $strobe; outputs sampled every clk_dsp cycle from $first to $last_cycle"
puts [format "%-18s %-8s %16s %20s %8s  %s" output kind "unknown samples" "last unknown cycle" "final" result]
dict for {name result} $outputs {
    lassign $result kind count last final
    set verdict [expr {$kind eq "data" ? "reported only" : $count ? "unknown" : "ok"}]
    puts [format "%-18s %-8s %16d %20d %8s  %s" $name $kind $count $last $final $verdict]
    if {$kind eq "control" && $count} {
        fail "$name is X or Z in $count cycles after cycle $first, last at cycle $last"
    }
}
finish
