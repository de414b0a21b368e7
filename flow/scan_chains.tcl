# SCAN CHAINS
# The scan flops are stitched by location into one chain for each scan_in port, all of one length to
# within a flop. In shift mode clk_scan reaches every flop, but through the separate trees of clk_dsp,
# clk_h, clk_q and clk_ring, so a lockup latch, clocked from the tree that launches, stands wherever a
# chain passes from one tree to the next. SDFH has only QN, so every stage inverts.
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$chain_count == 0} { error "the design has no scan_in ports" }
set lockup_cell DLLx1_ASAP7_75t_L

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
    expr {$cell eq "" ? "" : [string map {\\ {}} [$cell getName]]}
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
set total [dict size $domains]
if {$total < $chain_count} { error "$total scan flops for $chain_count chains" }

# Flops of each domain, west to east, with running sums of their coordinates.
set members {}
dict for {inst source} $domains { dict lappend members $source [list $inst {*}[$inst getLocation]] }
set sorted {}
set sums {}
dict for {source flops} $members {
    set flops [lsort -integer -index 1 $flops]
    dict set sorted $source $flops
    set x 0
    set y 0
    set running {{0 0}}
    foreach entry $flops {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
        lappend running [list $x $y]
    }
    dict set sums $source $running
}

# CHAIN LENGTHS
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set cuts {0}
foreach length $lengths { lappend cuts [expr {[lindex $cuts end] + $length}] }

# DOMAIN ORDER
# The domains are laid end to end, each west to east or east to west, and the sequence is cut into
# chains. A chain at a domain boundary holds the end of one domain and the start of the next, so the
# order and directions are chosen that bring those two parts closest together. No constraint bounds
# paths between clk_q and clk_ring, so their parts never meet.
set apart {{u_clocks/u_gate_q/u_cell u_clocks/u_mux_ring/u_cell}}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

# Mean place, in dbu, of positions first to last - 1 of a domain taken in the given direction.
proc part_centre {source direction first last} {
    set running [dict get $::sums $source]
    set count [expr {[llength $running] - 1}]
    if {$direction < 0} { lassign [list [expr {$count - $last}] [expr {$count - $first}]] first last }
    lassign [lindex $running $first] x0 y0
    lassign [lindex $running $last] x1 y1
    list [expr {double($x1 - $x0) / ($last - $first)}] [expr {double($y1 - $y0) / ($last - $first)}]
}

set sources [lsort [dict keys $members]]
set best ""
foreach order [permutations $sources] {
    set allowed 1
    foreach pair $apart {
        foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
            if {[lsort [list $left $right]] eq [lsort $pair]} { set allowed 0 }
        }
    }
    if {!$allowed} continue
    for {set mask 0} {$mask < (1 << [llength $order])} {incr mask} {
        set directions [lmap index [lsearch -all $order *] { expr {($mask >> $index) & 1 ? -1 : 1} }]
        set cost 0.0
        set start 0
        foreach source [lrange $order 0 end-1] direction [lrange $directions 0 end-1] \
                next [lrange $order 1 end] next_direction [lrange $directions 1 end] {
            set boundary [expr {$start + [llength [dict get $sorted $source]]}]
            set chain_start [lindex $cuts [expr {[lsearch -bisect -integer $cuts $boundary]}]]
            if {$chain_start != $boundary} {
                set chain_end [lindex $cuts [expr {[lsearch -bisect -integer $cuts $boundary] + 1}]]
                set from [expr {max($chain_start, $start)}]
                set to [expr {min($chain_end, $boundary + [llength [dict get $sorted $next]])}]
                lassign [part_centre $source $direction [expr {$from - $start}] [expr {$boundary - $start}]] x0 y0
                lassign [part_centre $next $next_direction 0 [expr {$to - $boundary}]] x1 y1
                set cost [expr {$cost + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set start $boundary
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $order $directions] }
    }
}
if {$best eq ""} { error "no order of the clock domains keeps [join $apart " and "] apart" }
lassign $best cost order directions
puts [format "scan: domain order %s, directions %s, %.1f um between the parts of shared chains" \
    [join $order " "] [join $directions " "] [microns $cost]]

set sequence {}
foreach source $order direction $directions {
    set flops [lmap entry [dict get $sorted $source] { lindex $entry 0 }]
    if {$direction < 0} { set flops [lreverse $flops] }
    lappend sequence {*}$flops
}

# ORDER IN A PART
# The flops of one domain in a chain run in columns along the domain's direction, down the first,
# up the next and so on. The count of columns is even and keeps each column about as wide as it is
# tall, so both ends of a part lie at its north side, near the scan pins. A part does not end on a
# synchronizer's first stage, since its last flop then drives a port or a latch as well as the
# second stage.
proc order_part {flops domains} {
    set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {min(2 * max(1, round(double($width) / $height / 2)), max(1, [llength $flops] / 8 * 2))}]
    set size [expr {int(ceil(double([llength $flops]) / $columns))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $flops [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set entries [lmap inst $slice { list $inst [lindex [$inst getLocation] 1] }]
        set entries [lsort -integer -index 1 {*}[expr {$column % 2 ? {} : {-decreasing}}] $entries]
        lappend ordered {*}[lmap entry $entries { lindex $entry 0 }]
    }

    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![synchronizer_first [lindex $ordered $index] $domains]} break
    }
    if {$index != $last} {
        set ordered [concat [lrange $ordered 0 $index-1] [lrange $ordered $index+1 end] [list [lindex $ordered $index]]]
    }
    return $ordered
}

# Chains are numbered west to east by the place of their ends, as their pins stand on the north edge.
set chains {}
foreach first [lrange $cuts 0 end-1] next [lrange $cuts 1 end] {
    set parts {}
    set part {}
    set source ""
    foreach inst [lrange $sequence $first $next-1] {
        if {[dict get $domains $inst] ne $source && [llength $part]} {
            lappend parts [order_part $part $domains]
            set part {}
        }
        set source [dict get $domains $inst]
        lappend part $inst
    }
    lappend parts [order_part $part $domains]
    lappend chains [list [lindex [[lindex $parts end end] getLocation] 0] $parts]
}

# STITCHING
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
set chain 0
set latches 0
foreach entry [lsort -integer -index 0 $chains] {
    set parts [lindex $entry 1]

    # scan_in reaches the first flop behind its port buffer, if it has one.
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$input_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set input_net [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    set previous $input_net
    set last ""
    set junctions {}
    foreach part $parts {
        if {$last ne ""} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_[llength $junctions]"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_[llength $junctions]_q"]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            lassign [$last getLocation] x0 y0
            lassign [[lindex $part 0] getLocation] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            set previous $latch_net
            lappend junctions "[dict get $domains $last] to [dict get $domains [lindex $part 0]] at [$latch getName]"
            incr latches
        }
        foreach inst $part {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set last $inst
        }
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
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} { odb::dbInst_destroy $tie }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }

    set flops [concat {*}$parts]
    set counts [join [lmap part $parts { format "%s %d" [dict get $domains [lindex $part 0]] [llength $part] }] ", "]
    puts $report [format "chain %2d  %5d flops  %s  first %s  last %s" $chain [llength $flops] $counts \
        [[lindex $flops 0] getName] [$last getName]]
    foreach junction $junctions { puts $report "          lockup latch from $junction" }
    incr chain
}
close $report
global_connect
puts "scan: $total flops in $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches, see reports/scan_chains.txt"
