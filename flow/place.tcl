source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

# CLOCK ROOT
# The clk_dsp mux stands at the clock pin in the middle of the south edge, with the two divider clock
# gates just north of it, so clk_h and clk_q branch off at the root of the tree. They are fixed before
# global placement, which then draws the divider towards them.
proc place_fixed {name x y} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set width [[$inst getMaster] getWidth]
    set rows [lsort -command {apply {{a b} { expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]} }}} [$::block getRows]]
    foreach row $rows {
        set row_y [lindex [$row getOrigin] 1]
        if {$row_y + [[$row getSite] getHeight] > [to_dbu $y]} break
    }
    set site [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set height [[$row getSite] getHeight]
    set left [expr {$row_x + round(double([to_dbu $x] - $width / 2 - $row_x) / $site) * $site}]
    set taken {}
    foreach other [$::block getInsts] {
        if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {[$box yMin] < $row_y + $height && [$box yMax] > $row_y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    for {set tries 0} {$tries < 1000} {incr tries} {
        set clash 0
        foreach span $taken {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set clash 1 }
        }
        if {!$clash} break
        incr left $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    puts [format "clock cell %-28s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] [microns $left] [microns $row_y]]
}

set pin_box [lindex [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBoxes] 0]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [microns [[$block getCoreArea] yMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
place_fixed u_clocks/u_mux_dsp/u_cell $root_x $root_y
place_fixed u_clocks/u_mux_dsp/u_inv [expr {$root_x + 1.0}] $root_y
place_fixed u_clocks/u_gate_h/u_cell [expr {$root_x - 0.8}] [expr {$root_y + $row_height}]
place_fixed u_clocks/u_gate_q/u_cell [expr {$root_x + 0.8}] [expr {$root_y + $row_height}]

# PORT BUFFERS
# Every switching port gets an LVT buffer of the drive that the constraints assume outside. buffer_ports
# passes over clocks, which the clock tree takes, and inputs under case analysis, which get theirs here.
buffer_ports -buffer_cell $port_driver
foreach port {test_mode scan_en} {
    insert_buffer -net [get_name [get_nets $port]] -buffer_cell $port_driver \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# RING CLOCK MUX
# clk_ring leaves its own mux, which moves to the middle of the ring node's registers before legalization.
set ring_mux [$block findInst u_clocks/u_mux_ring/u_cell]
set ring_x 0.0
set ring_y 0.0
set count 0
foreach iterm [[[$ring_mux findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
    incr count
}
foreach name {u_clocks/u_mux_ring/u_cell u_clocks/u_mux_ring/u_inv} {
    [$block findInst $name] setLocation [expr {round($ring_x / $count)}] [expr {round($ring_y / $count)}]
}
puts [format "ring clock mux at %.1f %.1f um, the middle of %d clock pins" [microns [expr {$ring_x / $count}]] [microns [expr {$ring_y / $count}]] $count]

# SCAN CHAINS
source [file dirname [info script]]/scan_chains.tcl

# PORT BUFFERS AFTER PLACEMENT
# With the pilot search in the netlist, the timing-driven placement removed the port buffer of
# i_eq_valid without a message (and resized others), and sign-off's electrical check wants a buffer
# between every port and the logic. Every data input that does not drive a single buffer gets one here,
# and the input buffers are kept from the later repairs. The scan inputs reach their chains as the stitching left them, and test_mode and
# scan_en have their buffers from above.
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in {clk_dsp clk_ring clk_scan test_mode scan_en}
        || [string match scan_in* $port]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set stem [regsub -all {[][]} $port _]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_driver \
            -buffer_name ${stem}_buffer -net_name ${stem}_buffered
        puts "port buffer added on $port"
    }
    [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
}
write_stage global

# ELECTRICAL REPAIR
# The repair also builds the trees of test_mode and scan_en, which are under case analysis.
estimate_parasitics -placement
flow_repair_design
write_stage repair
report_stage repair

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here; hold waits for the clock tree.
repair_timing -setup -skip_vt_swap

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
write_stage place

# REPORTS
estimate_parasitics -placement
report_stage place
