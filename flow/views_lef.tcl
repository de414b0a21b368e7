foreach name {VIEWS_INPUT VIEWS_LEF} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

# DESIGN
source [file dirname [info script]]/platform.tcl
read_db $::env(VIEWS_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# ABSTRACT
# The abstract gives the outline, the signal pins and the supply pins on their top layer, but blocks every
# layer over the whole block, M8 and M9 included, and the implant layers too. Its obstructions are
# replaced below.
set draft $::env(VIEWS_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# OBSTRUCTIONS
# Signal routing ends at M7, so M1 to M7 are blocked over the whole block. M8 carries only the supply
# mesh, which the top must see as it is drawn to route its own M8 straps between ours.
set die [$block getDieArea]
set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstruction {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstruction "    LAYER $layer ;" "     RECT  $outline ;"
}
set mesh {M8 {} M9 {}}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $mesh $layer]} continue
            dict lappend mesh $layer [list [$net getName] \
                "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"]
        }
    }
}
if {![llength [dict get $mesh M8]] || ![llength [dict get $mesh M9]]} { error "no supply mesh on M8 and M9" }
lappend obstruction "    LAYER M8 ;"
foreach entry [dict get $mesh M8] { lappend obstruction "     RECT  [lindex $entry 1] ;" }

# REWRITE
# Everything before the abstract's OBS is kept as written, and the block gets its origin.
set file [open $draft]
set lines [split [read $file] \n]
close $file
set out {}
set inside 0
set obstructions_seen 0
foreach line $lines {
    if {$line eq "  OBS"} {
        set inside 1
        set obstructions_seen 1
        lappend out $line {*}$obstruction
        continue
    }
    if {$inside} {
        if {$line eq "  END"} {
            set inside 0
            lappend out $line
        }
        continue
    }
    lappend out $line
    if {[string match "  CLASS BLOCK ;" $line]} { lappend out "  ORIGIN 0 0 ;" }
}
if {!$obstructions_seen} { error "the abstract has no OBS section" }
set file [open $::env(VIEWS_LEF) w]
puts $file [join $out \n]
close $file
file delete $draft

# The supply pins must be the M9 mesh exactly.
set pins {}
foreach line $out {
    if {[regexp {^  PIN (\S+)} $line -> pin]} { set current $pin }
    if {[regexp {^      LAYER (\S+) ;} $line -> layer]} { set current_layer $layer }
    if {[regexp {^        RECT\s+(.*) ;} $line -> box] && $current in {VDD VSS}} {
        if {$current_layer ne "M9"} { error "supply pin $current on $current_layer" }
        dict lappend pins $current [lmap value $box { expr {double($value)} }]
    }
}
foreach entry [dict get $mesh M9] {
    lassign $entry net box
    set box [lmap value $box { expr {double($value)} }]
    if {![dict exists $pins $net] || $box ni [dict get $pins $net]} { error "M9 strap of $net at $box is not a pin shape" }
}
puts "views_lef: $::env(VIEWS_LEF): [llength [dict get $mesh M8]] M8 and [llength [dict get $mesh M9]] M9 supply shapes, M1 to M7 blocked"
