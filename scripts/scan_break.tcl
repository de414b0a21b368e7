#!/usr/bin/env tclsh
if {[llength $argv] != 4 || [lindex $argv 2] ni {open short}} {
    puts stderr "usage: scan_break.tcl SOURCE_DIR TARGET_DIR open|short CHAIN
  open   the first flop of the chain loses its SI connection
  short  scan_out takes the SI net of the last flop, so the chain is one flop short of its table"
    exit 2
}
lassign $argv source target mode chain

set channel [open $source/chains.txt]
set table [read $channel]
close $channel
set row [lsearch -inline -index 0 [lmap line [split $table \n] { expr {[string match #* $line] ? [continue] : $line} }] $chain]
if {$row eq ""} { error "chain $chain is not in $source/chains.txt" }
lassign $row - - - status first last
if {$status ne "ok"} { error "chain $chain is already faulty in $source" }

set channel [open $source/netlist.v]
set netlist [read $channel]
close $channel

# The table holds DEF names, with escaped brackets and slashes; the netlist holds escaped identifiers.
proc instance_pattern {def_name} {
    set name [string map {\\ ""} $def_name]
    return "\\\\[regsub -all {[][$.()*+?^{}|\\]} $name {\\&}] +\\((\[^;\]*)\\);"
}
proc pin_net {body pin} {
    if {![regexp "\\.$pin\\((\[^()\]+)\\)" $body -> net]} { error "no $pin connection in: $body" }
    return [string trim $net]
}

switch -- $mode {
    open {
        if {![regexp -indices [instance_pattern $first] $netlist -> body]} { error "$first is not in the netlist" }
        set text [string range $netlist {*}$body]
        set changed [regsub {\.SI\([^()]+\)} $text {.SI()} text]
        set netlist [string replace $netlist {*}$body $text]
        set note "SI of $first disconnected"
    }
    short {
        if {![regexp [instance_pattern $last] $netlist -> body]} { error "$last is not in the netlist" }
        set si_net [pin_net $body SI]
        set buffer "scan_out_${chain}_buffer"
        set changed [regsub "($buffer \\(\\.A\\()\[^()\]+(\\))" $netlist "\\1$si_net\\2" netlist]
        set note "$buffer driven from the SI net of $last"
    }
}
if {$changed != 1} { error "the $mode edit on chain $chain did not apply" }

file mkdir $target
set channel [open $target/netlist.v w]
puts -nonewline $channel $netlist
close $channel
file copy -force $source/chains.txt $target/chains.txt
puts "scan_break: chain $chain, $note, in $target"
