set failures 0
proc verdict {name ok detail} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc note {name detail} {
    puts [format "NOTE %-18s %s" $name $detail]
}
# A check that stops on an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} { verdict $name 0 "could not run: $message" }
}

# The bounds of one [[goal]] table of the locked limits, as a dict of min and max.
proc goal_bounds {file figure} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set goals {}
    set inside 0
    foreach line $lines {
        set line [string trim [regsub {#.*} $line {}]]
        if {[string match {\[*} $line]} {
            set inside [expr {$line eq "\[\[goal\]\]"}]
            if {$inside} { lappend goals {} }
        } elseif {$inside && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
            lset goals end [dict replace [lindex $goals end] $key $value]
        }
    }
    foreach goal $goals {
        if {[dict exists $goal figure] && [dict get $goal figure] eq $figure} {
            return [dict filter $goal key min max]
        }
    }
    error "no goal $figure in $file"
}

# TARGETS
set limits_file [file dirname [info script]]/../signoff/golmud_cfo.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} { set limits_file $::env(CHECK_LIMITS) }
set area_bounds [goal_bounds $limits_file die_area_um2]
set aspect_bounds [goal_bounds $limits_file die_aspect]
set channel_range {fakeram_256x64 {4.0 6.0} fakeram7_256x32 {4.0 12.0}}
set halo_x 3.0
set halo_y 2.0
set top_signal_layer M7
set chain_count 32

# DESIGN
source [file dirname [info script]]/../flow/platform.tcl
define_corners slow
foreach lib [list {*}$slow_libs {*}$macro_libs] { read_liberty -corner slow $lib }
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set memories {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    } else {
        lappend cells $inst
        if {[$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr placed_cells }
    }
}
set placed [expr {$placed_cells > 0}]
puts "[expr {$placed ? "placed design" : "floorplan"}] $::env(CHECK_INPUT): [llength $cells] cells, [llength $memories] memories"

# OUTLINE
# The locked limits hold the die to the outline of the first full pass. Utilization moves with the
# RTL and is only reported.
proc within {value bounds} {
    expr {(![dict exists $bounds min] || $value >= [dict get $bounds min]) &&
          (![dict exists $bounds max] || $value <= [dict get $bounds max])}
}
proc bounds_text {bounds} {
    join [lmap {key value} $bounds { string cat $key " " $value }] ", "
}
check die_area {
    if {![dict size $area_bounds]} { error "the goal die_area_um2 has no bound" }
    set area [expr {[um [$die dx]] * [um [$die dy]]}]
    verdict die_area [within $area $area_bounds] \
        [format "die %.2f x %.2f um, %.1f um2 (%s)" [um [$die dx]] [um [$die dy]] $area [bounds_text $area_bounds]]
}
check die_aspect {
    if {![dict size $aspect_bounds]} { error "the goal die_aspect has no bound" }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict die_aspect [within $ratio $aspect_bounds] [format "%.4f:1, long edge south (%s)" $ratio [bounds_text $aspect_bounds]]
}
check utilization {
    set area 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    note utilization [format "%.2f%% of the core, cells and memories (62%% at the outline's freeze)" $percent]
}

# MEMORIES
check memory_count {
    set counts {}
    foreach inst $memories { dict incr counts [[$inst getMaster] getName] }
    verdict memory_count [expr {[dict get $counts fakeram_256x64] == 16 && [dict get $counts fakeram7_256x32] == 2}] $counts
}
check memory_legal {
    set faults {}
    set grid [$tech getManufacturingGrid]
    foreach inst $memories {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
        if {$y % round(0.048 * $dbu)} { lappend faults "$name off the M4 track grid" }
    }
    foreach first $memories {
        foreach second $memories {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    verdict memory_legal [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "inside the core, on grid, no overlap"}]
}

# A memory's pins lie on its west edge in R0 and on its east edge in MY. Each pin edge must face the
# pin edge of another memory across a channel.
proc pin_edge {inst} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list west [$box xMin]] }
        MY { return [list east [$box xMax]] }
        default { return [list none 0] }
    }
}
check memory_row {
    set faults {}
    set buffers [lmap inst $memories { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
    set tops [lsort -unique [lmap inst $buffers { [$inst getBBox] yMax }]]
    if {[llength $tops] != 1} { lappend faults "buffer memories are not in one row" }
    if {[$core yMax] - [lindex $tops 0] >= round(0.048 * $dbu)} { lappend faults "the row is not flush with the core's north edge" }
    verdict memory_row [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "16 memories in one row at the core's north edge"}]
}
check memory_channels {
    set faults {}
    set channels {}
    foreach inst $memories {
        lassign [pin_edge $inst] side x
        if {$side eq "none"} {
            lappend faults "[$inst getName] is turned ([$inst getOrient])"
            continue
        }
        set partner ""
        lassign [dict get $::channel_range [[$inst getMaster] getName]] narrowest widest
        foreach other $memories {
            if {$other eq $inst || [[$other getBBox] yMin] != [[$inst getBBox] yMin]} continue
            lassign [pin_edge $other] other_side other_x
            set gap [um [expr {$side eq "east" ? $other_x - $x : $x - $other_x}]]
            if {$other_side ne $side && $other_side ne "none" && $gap >= $narrowest && $gap <= $widest} {
                set partner $other
                if {$side eq "east"} { lappend channels [format "%.2f" $gap] }
            }
        }
        if {$partner eq ""} { lappend faults "[$inst getName] has no memory facing its pins" }
    }
    verdict memory_channels [expr {![llength $faults] && [llength $channels] == 9}] \
        [expr {[llength $faults] ? [join $faults "; "] : "[llength $channels] shared pin channels: $channels um"}]
}

# KEEP-OUTS
check keep_out {
    set faults {}
    foreach memory $memories {
        set box [$memory getBBox]
        set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
        set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
        set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
        set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
        foreach inst $cells {
            if {![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
                lappend faults "[$inst getName] within the keep-out of [$memory getName]"
            }
        }
        foreach row [$block getRows] {
            set cell [$row getBBox]
            if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
                lappend faults "row [$row getName] within the keep-out of [$memory getName]"
            }
        }
    }
    verdict keep_out [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] "; "]" : [format "no cell or row within %.1f x %.1f um of a memory" $halo_x $halo_y]}]
}

# PINS
check pin_sides {
    set order {}
    set file [open [file dirname [info script]]/../flow/pin_order.txt]
    foreach line [split [read $file] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        lassign $line edge spec
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> name first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} { dict lappend order $edge "$name\[$bit\]" }
        } else {
            dict lappend order $edge $spec
        }
    }
    close $file
    set faults {}
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signal_ports
        set name [$bterm getName]
        set planned ""
        dict for {edge names} $order { if {$name in $names} { set planned $edge } }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {![llength $boxes]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [lindex $boxes 0]
        set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "other"}]
        if {$side ne $planned} { lappend faults "$name on the $side edge, planned $planned" }
    }
    verdict pin_sides [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$signal_ports ports on their planned edges"}]

    set faults {}
    dict for {edge names} $order {
        set last -1
        foreach name $names {
            set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x <= $last} { lappend faults "$name out of order on the $edge edge" }
            set last $x
        }
    }
    set clock [lindex [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBoxes] 0]
    set offset [um [expr {([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($offset) > 0.5} { lappend faults [format "clk_dsp %.2f um off the middle of the south edge" $offset] }
    verdict pin_order [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "lane order west to east, clk_dsp at the middle"}]
}

# ROUTING LAYERS
check routing_layers {
    set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
    verdict routing_layers [expr {[$top getName] eq $top_signal_layer}] "signals up to [$top getName]"
}

# SUPPLIES
check supply_pins {
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} { lappend faults "$name has no block pin" }
    }
    verdict supply_pins [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] unconnected: [join [lrange $faults 0 4] "; "]" : "every supply pin on its net, VDD and VSS with block pins"}]
}
# Every part of each grid must join the rest, memory grids included.
foreach name {VDD VSS} {
    check grid_$name {
        set stage [expr {$placed ? {} : {-floorplanning}}]
        verdict grid_$name [expr {[check_power_grid -net $name {*}$stage] == 1}] "check_power_grid on $name"
    }
}

# SCAN
# Loads behind a net through buffers and inverters: a list of the pins and of the ports.
proc behind {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    set seen [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend ports {*}[$net getBTerms]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                set out [[$cell getFirstOutput] getNet]
                if {$out ne "NULL" && $out ni $seen} {
                    lappend seen $out
                    lappend nets $out
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# The cell that drives a pin, behind any buffers and inverters.
proc source_cell {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return $cell }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
proc clock_source {inst} {
    set cell [source_cell [$inst findITerm CLK]]
    expr {$cell eq "" ? "" : [$cell getName]}
}
# The first stage of a synchronizer wrapper (cfo_sync, cfo_reset_sync) takes a bit from another clock
# domain. A flop that takes a bit from a flop of a synchronous clock (the gearbox's clk_q registers) is
# timed and is no synchronizer.
proc synchronizer_first {inst} {
    if {![string match */stage_first* [$inst getName]]} { return 0 }
    set source [source_cell [$inst findITerm D]]
    expr {$source eq "" || [$source findITerm CLK] eq "NULL" || [clock_source $source] ne [clock_source $inst]}
}

if {$placed} {
    check scan_flops {
        set counts {}
        set faults {}
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFFHQN|DFFHQ|DFFLQN|DFFLQ)x} $master -> kind]} { dict incr counts $kind }
            if {![string match SDFH* $master]} continue
            foreach pin {SE SI} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend faults "[$inst getName]/$pin open" }
            }
        }
        set scan [expr {[dict exists $counts SDFH] ? [dict get $counts SDFH] : 0}]
        set plain [expr {[tcl::mathop::+ 0 {*}[dict values $counts]] - $scan}]
        if {!$scan} { lappend faults "no scan flops" }
        if {$plain} { lappend faults "$plain plain flops" }
        verdict scan_flops [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$scan scan flops, no plain flop"}]
    }
    # Each chain runs from scan_in[c] over SI and QN, through buffers only, to scan_out[c], changes clock
    # domain only across a lockup latch, and ends on no synchronizer's first stage; together the chains
    # take every scan flop.
    check scan_chains {
        set faults {}
        set visited {}
        set lengths {}
        set junctions 0
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set domain ""
            set last ""
            while 1 {
                set loads [behind $net]
                set next [lsearch -all -inline -glob [lmap iterm [lindex $loads 0] { expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]} }] *]
                if {"scan_out\[$chain\]" in [lmap bterm [lindex $loads 1] { $bterm getName }]} {
                    if {[llength $next]} { lappend faults "chain $chain goes on past scan_out" }
                    break
                }
                # A lockup latch joins two clock trees: it must take the launching flop's clock, and the
                # part ahead of it must not end on a synchronizer's first stage.
                set latches [lmap iterm [lindex $loads 0] { expr {[[$iterm getMTerm] getName] eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]} }]
                if {![llength $next] && [llength $latches] == 1 && $last ne ""} {
                    set latch [lindex $latches 0]
                    if {[clock_source $latch] ne $domain} { lappend faults "chain $chain: [$latch getName] is not clocked from the launching tree" }
                    if {[synchronizer_first $last]} { lappend faults "chain $chain: the part ahead of [$latch getName] ends on the synchronizer stage [$last getName]" }
                    incr junctions
                    set domain ""
                    set net [[$latch findITerm Q] getNet]
                    continue
                }
                if {[llength $next] != 1} {
                    lappend faults "chain $chain breaks after $length flops ([llength $next] next)"
                    break
                }
                set inst [lindex $next 0]
                if {[dict exists $visited $inst]} {
                    lappend faults "chain $chain meets [$inst getName] twice"
                    break
                }
                dict set visited $inst $chain
                set source [clock_source $inst]
                if {$domain eq ""} { set domain $source }
                if {$source ne $domain} { lappend faults "chain $chain mixes $domain and $source" }
                set last $inst
                incr length
                set net [[$inst findITerm QN] getNet]
            }
            lappend lengths $length
            if {$last ne "" && [synchronizer_first $last]} { lappend faults "chain $chain ends on the synchronizer stage [$last getName]" }
        }
        set scan_total [llength [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
        if {[dict size $visited] != $scan_total} { lappend faults "[dict size $visited] of $scan_total scan flops in chains" }
        verdict scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $junctions lockup latches, every scan flop in one"}]
    }
    check placement {
        set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]]
        verdict placement [expr {$unplaced == 0}] "$unplaced instances unplaced"
    }
}

# CONSTRAINTS
# Every query in the constraints must find something. The queries are wrapped while the files are read.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "COMMAND $args" }
        return $found
    }]
}
check sdc_matches {
    read_sdc $::env(SDC_FUNC)
    verdict sdc_matches [expr {![llength $empty_queries]}] \
        [expr {[llength $empty_queries] ? "func matches nothing: [join $empty_queries "; "]" : "every query of the functional constraints matches"}]
}

# Endpoints held at a constant need no timing; every other register input and output must be timed.
check endpoints {
    set open {}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        if {[get_property $pin slack_max] ne "INF"} continue
        if {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $pin]] in {0 1}} continue
        lappend open [get_full_name $pin]
    }
    verdict endpoints [expr {![llength $open]}] [expr {[llength $open] ? "[llength $open] unconstrained in func: [join [lrange $open 0 4] "; "]" : "no unconstrained endpoint in func"}]
}

# The shift constraints are read last, for their queries alone.
check sdc_matches_shift {
    set empty_queries {}
    read_sdc $::env(SDC_SHIFT)
    verdict sdc_matches [expr {![llength $empty_queries]}] \
        [expr {[llength $empty_queries] ? "shift matches nothing: [join $empty_queries "; "]" : "every query of the shift constraints matches"}]
}

puts [expr {$failures ? "CHECK FAIL: $failures" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
