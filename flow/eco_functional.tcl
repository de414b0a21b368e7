set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
add_mode shift

set started [clock milliseconds]
set build $::env(FLOW_BUILD)
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports

set log {}
proc log {line} {
    lappend ::log $line
    puts "functional: $line"
}
proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000.0} }

# CHANGED REGISTERS
# The signed-off and the ECO netlist are compared register by register. The gates of each changed
# register's fan-in cone come back as eco_cells {name master connections original_name} and the
# registers as eco_endpoints {register pin source}. A connection names a net of the cone, a register
# or macro pin, or a port.
set cones $build/functional_cones.tcl
exec python3 [file dirname [info script]]/../scripts/eco_cones.py --old $::env(ECO_OLD_NETLIST) \
    --new $::env(ECO_NEW_NETLIST) --liberty {*}$slow_libs {*}$macro_libs --prefix $prefix \
    --tcl $cones --report $build/reports/functional_cones.txt >@ stdout 2>@ stderr
source $cones
log [format "%d registers change, %d gates in their cones, at %.1f s" [llength $eco_endpoints] \
    [llength $eco_cells] [elapsed]]

# SNAPSHOT
# Master, place and signal nets of every instance, fillers included, to log what changed.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $nets]
    }
    return $cells
}
set original [snapshot]

global_route -start_incremental

# NEW CONES
proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

# A port's net, or the net behind its port buffer where the port has one load, a buffer.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name in the database" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

set new_nets {}
set touched {}
proc source_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net { return [dict get $::new_nets $name] }
        port { set net [port_net $name] }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "no register or macro $name in the database" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "$::prefix[string map {/ _ \[ _ \] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        if {[lindex $reference 0] eq "net" && ![dict exists $new_nets [lindex $reference 1]]} {
            dict set new_nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
        }
    }
}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name connections original_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name for $original_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections { [$inst findITerm $pin] connect [source_net $reference] }
    lappend new_cells $inst
    log "  added $name $master_name, as $original_name of the ECO netlist"
}

# RECONNECTED REGISTERS
set dead {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $reference]
    if {$old_net ne "NULL"} { lappend dead [$old_net getName] }
    log "  $name/$pin now from [[$iterm getNet] getName]"
}

# DEAD LOGIC
# A gate whose outputs reach nothing goes, and the nets behind it are looked at again. Registers,
# latches, clock gates, macros, taps and fillers stay, as do dont_touch cells.
set removed_boxes {}
set removed_names {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL"} continue
    set sinks [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr sinks }
    }
    if {$sinks > 0} continue
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]
            || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER)} [$master getName]]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set other [$iterm getNet]
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set outputs_used 1 }
            }
        }
        if {$outputs_used} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                lappend inputs [$input_net getName]
            }
        }
        set box [$inst getBBox]
        lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach name $inputs {
            dict set touched $name 1
            lappend dead $name
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach name $removed_names { log "  removed $name" }
log [format "cones built and %d dead gates removed at %.1f s" [llength $removed_names] [elapsed]]

# TARGET PLACES
# Each new gate starts at the mean of the pins it connects to, new gates' own estimates included,
# settled over a few rounds.
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
set anchors {}
set estimate {}
foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && $other_inst ni $new_cells} { lappend points [centre [$other_inst getBBox]] }
        }
        foreach bterm [$net getBTerms] { lappend points [centre [$bterm getBBox]] }
    }
    dict set anchors $inst $points
}
set all_points [concat {*}[dict values $anchors]]
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]
foreach inst $new_cells { dict set estimate $inst [list $mean_x $mean_y] }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $anchors $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && $other_inst in $new_cells} { lappend points [dict get $estimate $other_inst] }
            }
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set estimate $inst [list $x $y]
    }
}

# FREE SITES
# New gates go only where fillers stand or removed gates stood, so that no other cell has to move.
# Spans are kept by row, in dbu, and merged where they touch.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spans {}
set fillers_by_row {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach box $removed_boxes {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} { dict lappend spans $y [list $x0 $x1] }
}
proc row_fillers {y} {
    if {[dict exists $::fillers_by_row $y]} { return [dict get $::fillers_by_row $y] }
    return {}
}
proc merge_spans {list} {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}
dict for {y list} $spans { dict set spans $y [merge_spans $list] }

# SLOTS
# Each new gate takes the free span nearest its target, in whole sites, with the row's orientation.
# Fillers under it are removed; filler_placement fills what is left of their sites afterwards.
set removed_fillers {}
set row_keys [lsort -integer [dict keys $spans]]
foreach inst $new_cells {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$height != $row_height} { error "[$inst getName] is [microns $height] um tall, not one row" }
    lassign [dict get $estimate $inst] target_x target_y
    set left [expr {$target_x - $width / 2}]
    set best {}
    foreach y $row_keys {
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        foreach span [dict get $spans $y] {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            foreach candidate [dict get $rows $y] {
                lassign $candidate row row_x0 row_x1
                if {$x0 >= $row_x0 && $x1 <= $row_x1} break
            }
            set x [expr {min(max($left, $x0), $x1 - $width)}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} { set x [expr {$x - $site_width}] }
            if {$x < $x0} continue
            # A gate that starts on a filler's edge leaves no part of that filler to refill.
            foreach filler [row_fillers $y] {
                lassign $filler filler_x0 filler_x1
                if {$filler_x0 < $x && $x < $filler_x1} {
                    set options {}
                    foreach option [list $filler_x0 $filler_x1] {
                        if {$option >= $x0 && $option + $width <= $x1} {
                            lappend options [list [expr {abs($option - $left)}] $option]
                        }
                    }
                    if {[llength $options]} { set x [lindex [lsort -integer -index 0 $options] 0 1] }
                    break
                }
            }
            set cost [expr {abs($x - $left) + $dy}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $x $row] }
        }
    }
    if {![llength $best]} { error "no free span for [$inst getName]" }
    lassign $best cost y x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set remaining {}
    foreach span [dict get $spans $y] {
        lassign $span x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
            if {$x > $x0} { lappend remaining [list $x0 $x] }
            if {$x + $width < $x1} { lappend remaining [list [expr {$x + $width}] $x1] }
        } else {
            lappend remaining $span
        }
    }
    dict set spans $y $remaining
    set kept {}
    foreach filler [row_fillers $y] {
        lassign $filler x0 x1 filler_inst
        if {$x0 < $x + $width && $x1 > $x} {
            lappend removed_fillers [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers_by_row $y $kept
    log [format "  placed %s at (%.3f %.3f) %s, %.2f um from its target" [$inst getName] [microns $x] [microns $y] \
        [$inst getOrient] [microns $cost]]
}
log "fillers removed under new gates: [llength $removed_fillers]"
foreach name $removed_fillers { log "  filler removed $name" }

# LEGALIZATION
# Every other cell is locked while the placer checks the new gates, and gets its status back after.
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict lappend statuses [$inst getPlacementStatus] $inst
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {status insts} $statuses {
    foreach inst $insts { $inst setPlacementStatus $status }
}
log [format "placement done at %.1f s" [elapsed]]

# WIRES OF TOUCHED NETS
# New nets, the nets that gained a load from a new gate and those that lost one to the removed gates.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
log "nets unrouted for the router: [llength $rerouted]"
foreach name $rerouted { log "  unrouted $name" }
global_route -end_incremental
log [format "global routes updated at %.1f s" [elapsed]]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
log [format "detailed route done at %.1f s" [elapsed]]

# FILL
filler_placement -prefix ${prefix}fill_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_stage functional

# NETS WHOSE WIRES CHANGED
# Compared with the start's DEF, so that nets the router moved to make way are counted too.
set nets_file $build/reports/functional_nets.txt
log [exec python3 [file dirname [info script]]/../scripts/eco_wires.py --start [file rootname $::env(FLOW_INPUT)].def \
    --final $build/functional.def --out $nets_file 2>@ stderr]
log "  see $nets_file"

# CHANGES
set final [snapshot]
set added {}
set removed {}
set resized {}
set moved {}
foreach name [lsort -unique [concat [dict keys $original] [dict keys $final]]] {
    set old [expr {[dict exists $original $name] ? [dict get $original $name] : ""}]
    set new [expr {[dict exists $final $name] ? [dict get $final $name] : ""}]
    if {$old eq $new} continue
    if {$old eq ""} {
        lappend added "$name [lindex $new 0]"
    } elseif {$new eq ""} {
        lappend removed "$name [lindex $old 0]"
    } elseif {[lindex $old 0] ne [lindex $new 0]} {
        lappend resized "$name [lindex $old 0] to [lindex $new 0]"
    } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
        lappend moved "$name [lindex $old 0]"
    }
}
log "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item $items { log "  $title $item" }
}

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/functional.spef
read_spef $build/functional.spef
report_stage functional
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    foreach scene {func_slow func_fast} path_delay {max min} {
        set pins [get_pins -quiet "[[$block findInst $name] getName]/$pin"]
        if {![llength $pins]} { error "the timer finds no pin $name/$pin" }
        with_output_to_variable text { report_checks -to $pins -path_delay $path_delay -scenes $scene -format end }
        log "$scene $path_delay at $name/$pin:"
        foreach line [split [string trim $text] \n] { log "  $line" }
    }
}
log [format "runtime %.1f s" [elapsed]]
set file [open $build/reports/functional_changes.txt w]
puts $file [join $log \n]
close $file
