source [file dirname [info script]]/setup.tcl

proc snap {value grid {direction nearest}} {
    set steps [expr {$value / $grid}]
    switch $direction {
        down    { set steps [expr {floor($steps + 1e-9)}] }
        up      { set steps [expr {ceil($steps - 1e-9)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc place_memory {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "memory %-40s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# OUTLINE
# The die is fixed at the outline of the first full pass, held by the locked limits. A margin of 25
# sites and 5 rows keeps the core on the site and row grid, so the die must lie on that grid too.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin 1.35
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
foreach {side length pitch} [list width $die_width [microns [$site getWidth]] height $die_height [microns [$site getHeight]]] {
    set steps [expr {$length / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} { error "die $side $length um is not a whole number of $pitch um steps" }
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {($core_left + $core_right) / 2}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# UTILIZATION
# Reported only. It was 62% on the netlist that set the outline and moves as the RTL grows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# BUFFER MACRO ROW
# Group g holds the words of input lanes 2g and 2g+1 and sits above them. In each group two pairs face
# each other across a channel with their pin edges (the pins lie on the west edge in R0), and the pairs
# stand back to back. Each group starts on the placement grid in x, and every macro sits on the M4
# track grid in y, flush with the core's north edge.
set buffer_macros [instances_of fakeram_256x64]
if {[llength $buffer_macros] != 16} { error "expected 16 fakeram_256x64, found [llength $buffer_macros]" }
set groups {}
foreach inst $buffer_macros {
    if {[regexp {_g([0-3])_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
if {[dict size $groups] != 4 || [lsort -unique [lmap {group members} $groups { llength $members }]] ne "4"} {
    puts "warning: buffer macro names carry no group index, so groups follow name order"
    set groups {}
    foreach inst $buffer_macros index [lsearch -all $buffer_macros *] {
        dict lappend groups [expr {$index / 4}] $inst
    }
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set macro_width [microns [[[lindex $buffer_macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $buffer_macros 0] getMaster] getHeight]]
set channel 5.0
set group_width [expr {4 * $macro_width + 2 * $channel}]
if {$group_width > $core_width / 4} {
    set channel [expr {($core_width / 4 - 4 * $macro_width - 2 * $site_width) / 2}]
    puts [format "warning: channels narrowed to %.2f um to fit the core" $channel]
    if {$channel < 3.0} { error "core too narrow for the buffer macro row" }
    set group_width [expr {4 * $macro_width + 2 * $channel}]
}
set row_y [snap [expr {$core_top - $macro_height}] 0.048 down]

foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set centre [expr {$core_left + ($group + 0.5) * $core_width / 4}]
    set x [snap [expr {$centre - $group_width / 2}] $site_width]
    place_memory [lindex $members 0] $x $row_y MY
    set x [snap [expr {$x + $macro_width + $channel}] $site_width]
    place_memory [lindex $members 1] $x $row_y R0
    # The back-to-back pair abuts exactly, since a sliver between their M4 obstructions breaks M4 spacing.
    set x [expr {$x + $macro_width}]
    place_memory [lindex $members 2] $x $row_y MY
    set x [snap [expr {$x + $macro_width + $channel}] $site_width]
    place_memory [lindex $members 3] $x $row_y R0
}

# MIDDLE BAND MEMORIES
# The ONU table belongs to the estimator, the other 256x32 is the pilot memory. They sit just south
# of the macro row at the middle, with their pins facing each other across a shared channel.
set small_macros [instances_of fakeram7_256x32]
set onu_table [lsearch -all -inline -glob [lmap inst $small_macros { $inst getName }] {u_estimator\\/*}]
if {[llength $small_macros] != 2 || [llength $onu_table] != 1} {
    error "expected one fakeram7_256x32 in u_estimator and one elsewhere"
}
set small_width [microns [[[lindex $small_macros 0] getMaster] getWidth]]
set small_height [microns [[[lindex $small_macros 0] getMaster] getHeight]]
set middle_channel 10.0
set middle_gap 10.0
set middle_y [snap [expr {$row_y - $middle_gap - $small_height}] 0.048 down]
foreach inst $small_macros {
    if {[$inst getName] eq [lindex $onu_table 0]} {
        place_memory $inst [snap [expr {$core_middle + $middle_channel / 2}] $site_width up] $middle_y R0
    } else {
        place_memory $inst [snap [expr {$core_middle - $middle_channel / 2 - $small_width}] $site_width down] $middle_y MY
    }
}

# ROWS AND TAPS
# The x halo covers a whole 5 um channel, so no rows are cut into slivers between facing pin edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 3.0 -halo_width_y 2.0

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry power only.
set_routing_layers -signal M2-M7

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
source [file dirname [info script]]/pins.tcl

write_stage floorplan
