#!/usr/bin/env tclsh
set usage "usage: scan_shift.tcl --dir DIR --models FILE --files LIST --run COMMAND \[--balance FLOPS\]"
array set option {--balance 4}
foreach {name value} $argv {
    if {$name ni {--dir --models --files --run --balance}} {
        puts stderr $usage
        exit 2
    }
    set option($name) $value
}
foreach name {--dir --models --files --run} {
    if {![info exists option($name)]} {
        puts stderr $usage
        exit 2
    }
}
set dir $option(--dir)
set chain_count 32
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "scan_shift: FAIL ([llength $::failures] faults)"
        exit 1
    }
    puts "scan_shift: PASS"
    exit 0
}

# INPUTS
foreach path [list $dir/netlist.v $dir/chains.txt $option(--models) sim/fakeram_256x64.v sim/fakeram7_256x32.v scripts/scan_shift.sv] {
    if {![file exists $path]} {
        fail "missing input $path"
        finish
    }
}

# Chain table from the database: chain, flops, inversions, status, first and last flop.
set database {}
set channel [open $dir/chains.txt]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]} {
        fail "unparsed line in chains.txt: $line"
        continue
    }
    dict set database [lindex $line 0] $line
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $database $chain]} {
        fail "chain $chain is missing from the database table"
    } elseif {[lindex [dict get $database $chain] 3] ne "ok"} {
        fail "chain $chain in the database: [lindex [dict get $database $chain] 3] after [lindex [dict get $database $chain] 1] flops"
    }
}

# SIMULATION
set channel [open $option(--files) w]
puts $channel [join [list $option(--models) sim/fakeram_256x64.v sim/fakeram7_256x32.v $dir/netlist.v scripts/scan_shift.sv \
    +chains=$dir/chains.txt] \n]
close $channel
set log $dir/scan_shift.log
puts "scan_shift: $option(--run) > $log"
set status [catch {exec {*}$option(--run) > $log 2>@1} message]
if {$status} { fail "the simulation ended with an error: [lindex [split $message \n] 0]" }

# RESULTS
set measured {}
set edges ""
set channel [open $log]
foreach line [split [read $channel] \n] {
    if {[regexp {^CHAIN (\d+) expected (-?\d+) measured (-?\d+) inverted (-?\d+) first_known_edge (\d+)$} $line -> chain expected length inverted known]} {
        dict set measured $chain [list $expected $length $inverted $known]
    }
    regexp {^END \d+ chains (\d+) edges$} $line -> edges
}
close $channel
if {$edges eq ""} {
    fail "the simulation gave no result line (see $log)"
    finish
}

puts [format "%5s %8s %8s %8s %8s  %s" chain database measured inverted known result]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $measured $chain]} {
        fail "chain $chain has no simulation result"
        continue
    }
    lassign [dict get $measured $chain] expected length inverted known
    set flops [expr {[dict exists $database $chain] ? [lindex [dict get $database $chain] 1] : -1}]
    set parity [expr {[dict exists $database $chain] ? [lindex [dict get $database $chain] 2] % 2 : -1}]
    set ok [expr {$length == $flops && $inverted == $parity && $known == $length}]
    puts [format "%5d %8d %8d %8d %8d  %s" $chain $flops $length $inverted $known [expr {$ok ? "ok" : "wrong"}]]
    if {$length < 0} {
        fail "chain $chain: no shifted pattern at scan_out\[$chain\] in $edges edges"
    } elseif {!$ok} {
        fail "chain $chain: $length flops (inverted $inverted) shifted, $flops (inverted $parity) in the database, output known from edge $known"
    }
    if {$length > 0} { lappend lengths $length }
}

# BALANCE
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "chains of $shortest to $longest flops, [tcl::mathop::+ {*}$lengths] in all, shift time $longest clk_scan cycles"
    if {$longest - $shortest > $option(--balance)} {
        fail "chains are unbalanced: $shortest to $longest flops, more than $option(--balance) apart"
    }
}
finish
