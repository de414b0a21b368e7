# SCAN CHAINS
# The scan flops are stitched into 32 chains by location. A chain keeps to one clock domain, since the
# domains reach their flops through separate branches of the shift clock and have no lockup latches.
# Chains are shared out to the domains by their flop counts. SDFH has only QN, so every stage inverts.
set chain_count 32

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

# A flop whose D comes from a flop of another domain is a synchronizer's first stage.
proc synchronizer_first {inst domains} {
    set source [source_cell [$inst findITerm D]]
    if {$source eq "" || ![dict exists $domains $source]} { return 0 }
    expr {[dict get $domains $source] ne [dict get $domains $inst]}
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domains $inst [clock_source $inst]
}
set members {}
dict for {inst source} $domains { dict lappend members $source $inst }

# Chains per domain, in proportion to its flops, one at least.
set total [dict size $domains]
set shares {}
dict for {source flops} $members {
    dict set shares $source [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
    set step [expr {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count ? -1 : 1}]
    set best ""
    dict for {source count} $shares {
        set length [expr {double([llength [dict get $members $source]]) / $count}]
        if {$step < 0 && $count == 1} continue
        if {$best eq "" || ($step > 0 ? $length > $best_length : $length < $best_length)} {
            set best $source
            set best_length $length
        }
    }
    dict incr shares $best $step
}

# Flops of a domain are cut into vertical slices, one a chain. A chain runs down the west half of its
# slice and back up the east half, so that both its ends lie at the north, near the scan pins.
proc slices {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
    set length [expr {int(ceil(double([llength $by_x]) / $count))}]
    set chains {}
    for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $by_x [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        set half [expr {[llength $slice] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $slice 0 $half-1]]
        set up [lsort -integer -index 2 [lrange $slice $half end]]
        lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
    }
    return $chains
}

# Chains are numbered west to east by the place of their ends, as their pins stand on the north edge.
set chains {}
foreach source [lsort [dict keys $members]] {
    foreach flops [slices [dict get $members $source] [dict get $shares $source]] {
        lappend chains [list [lindex [[lindex $flops end] getLocation] 0] $source $flops]
    }
}

set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
set chain 0
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry - source flops
    # Keep the chain from ending on a synchronizer's first stage.
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![synchronizer_first [lindex $flops $index] $domains]} break
    }
    if {$index != $last} {
        set flops [concat [lrange $flops 0 $index-1] [lrange $flops $index+1 end] [list [lindex $flops $index]]]
    }

    # scan_in reaches the first flop behind its port buffer, if it has one.
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$input_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set input_net [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    set previous $input_net
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out leaves through a buffer of its own; the constant that drove it goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    set out_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
    $port disconnect
    $port connect $out_net
    set buffer [odb::dbInst_create $block [$::db findMaster $::port_driver] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} { odb::dbInst_destroy $tie }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }

    puts $report [format "chain %2d  %-32s %5d flops  first %s  last %s" $chain $source [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $report
global_connect
puts "scan: [dict size $domains] flops in $chain chains, see reports/scan_chains.txt"
