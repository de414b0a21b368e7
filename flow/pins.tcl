# PIN ORDER
proc expand_ports {spec} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> name first last]} { return [list $spec] }
    set step [expr {$last >= $first ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$name\[$bit\]" }
    return $ports
}

set order {south {} north {}}
set file [open [file dirname [info script]]/pin_order.txt]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    lassign $line edge spec
    if {![dict exists $order $edge]} { error "pin order: unknown edge '$edge'" }
    dict lappend order $edge {*}[expand_ports $spec]
}
close $file

set listed [concat {*}[dict values $order]]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
foreach port $ports {
    if {$port ni $listed} { error "pin order: port $port has no place" }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} { error "pin order: a port is listed twice" }
foreach port $listed {
    if {$port ni $ports} { error "pin order: $port is no port of the design" }
}

# PLACEMENT
# Both long edges take their pins on M5, the lowest free vertical layer. Each edge's pins are spread
# over its length, a whole number of tracks apart, and centred on the die's middle, so clk_dsp, the
# 521st of 1,041 south pins, lands at the middle of the south edge. The scan pins stand in four groups
# along the north edge, near the ends of the chains that they serve.
set pin_layer [[$block getTech] findLayer M5]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set corner_space 2.0
# The pins are put on their edge by -force_to_die_boundary, which reports every one it moves.
suppress_message PPL 70

dict for {edge names} $order {
    set count [llength $names]
    set spacing [expr {int(($die_width - 2 * $corner_space) / ($count - 1) / $track_pitch)}]
    if {$spacing < 2} { error "pin order: $count pins do not fit the $edge edge" }
    set pitch [expr {$spacing * $track_pitch}]
    set middle_track [lindex $tracks [expr {round(($die_width / 2 - [microns [lindex $tracks 0]]) / $track_pitch)}]]
    set first_x [expr {[microns $middle_track] - ($count - 1) / 2 * $pitch}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    foreach name $names index [lsearch -all $names *] {
        place_pin -pin_name $name -layer M5 -location [list [expr {$first_x + $index * $pitch}] $y] -force_to_die_boundary
    }
    puts [format "%s edge: %d pins, %.3f um apart, from x = %.3f" $edge $count $pitch $first_x]
}
