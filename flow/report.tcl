# STAGE REPORT
proc path_group_slacks {group path_delay scene} {
    with_output_to_variable text {
        report_checks -path_group [list $group] -path_delay $path_delay -scenes $scene -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} { lappend slacks $slack }
    }
    return $slacks
}

proc timing_table {mode path_delay scene} {
    set_mode $mode
    set rows {}
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}] {
        set slacks [path_group_slacks $group $path_delay $scene]
        if {![llength $slacks]} continue
        set worst [tcl::mathfunc::min {*}$slacks]
        set total 0.0
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend rows [format "  %-14s %10.1f %12.1f %8d %8d" $group $worst $total $failing [llength $slacks]]
    }
    set_mode func
    return $rows
}

proc report_stage {stage} {
    set core [$::block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set counts {cells 0 taps 0 buffers_inverters 0 flops 0 scan_flops 0 clock_gates 0 macros 0 slvt 0}
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        # Fillers count in neither the cells nor their area.
        if {[string match FILLER* $name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { dict incr counts buffers_inverters }
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[string match SDF* $name]} { dict incr counts scan_flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
    }

    set lines [list "Stage $stage"]
    lappend lines [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    dict for {kind count} $counts { lappend lines [format "  %-18s %8d" $kind $count] }
    lappend lines [format "  SLVT share %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
    foreach {title mode path_delay scene} {
        "Setup, slow corner (ps)" func max func_slow
        "Hold, fast corner (ps)" func min func_fast
        "Shift mode setup, slow corner (ps)" shift max shift_slow
        "Shift mode hold, fast corner (ps)" shift min shift_fast
    } {
        if {$mode ni $::modes} continue
        lappend lines "" $title [format "  %-14s %10s %12s %8s %8s" group worst total failing endpoints]
        lappend lines {*}[timing_table $mode $path_delay $scene]
    }

    set file [open $::env(FLOW_BUILD)/reports/$stage.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
