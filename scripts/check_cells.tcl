foreach name {CHECK_DEF} {
    if {![info exists ::env($name)]} {
        puts "check_cells: FAIL ($name is not set)"
        exit 1
    }
}
set def_file $::env(CHECK_DEF)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
puts "check_cells: $def_file, SLVT limit $slvt_limit%"
if {![file exists $def_file]} {
    puts "check_cells: FAIL (no DEF at $def_file)"
    exit 1
}

# DESIGN
source [file dirname [info script]]/../flow/platform.tcl
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
# A database holds its core. A DEF does not, so its core is taken as the box around the rows and
# the macros, which holds as long as no macro stands outside the core.
if {[file extension $def_file] eq ".odb"} {
    set status [catch {read_db $def_file} message]
} else {
    set status [catch {read_def $def_file} message]
}
if {$status} {
    puts "check_cells: FAIL (reading $def_file: $message)"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# COUNTS
# Taps count in the cell area, fillers and decaps in neither. Only logic cells count for the
# SLVT share, as in the flow's stage reports.
set counts {logic 0 slvt 0 lvt 0 rvt 0 taps 0 fill 0 macros 0 unplaced 0}
set cell_area 0.0
set macro_area 0.0
set slvt_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} { dict incr counts unplaced }
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts logic
    set logic_area [expr {$logic_area + [area_um2 $master]}]
    switch -glob -- $name {
        *_SL {
            dict incr counts slvt
            set slvt_area [expr {$slvt_area + [area_um2 $master]}]
        }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
        default { puts "check_cells: cell $name is of no known flavour" }
    }
}

# RESULTS
if {[file extension $def_file] eq ".odb"} {
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
} else {
    set boxes [concat [lmap row [$block getRows] { $row getBBox }] \
        [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]]
    set core_box {}
    foreach box $boxes {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $core_box]} {
            set core_box $corners
            continue
        }
        lassign $core_box x0 y0 x1 y1
        set core_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    if {![llength $core_box]} { set core_box {0 0 0 0} }
}
lassign $core_box x0 y0 x1 y1
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
set failures {}
if {$core_area <= 0} { lappend failures "the DEF has no core (no rows)" }
if {[dict get $counts logic] == 0} { lappend failures "the DEF has no logic cells" }
if {[dict get $counts unplaced]} { lappend failures "[dict get $counts unplaced] instances unplaced" }
set other [expr {[dict get $counts logic] - [dict get $counts slvt] - [dict get $counts lvt] - [dict get $counts rvt]}]
if {$other} { lappend failures "$other cells of no known flavour" }
if {[llength $failures]} {
    puts "check_cells: FAIL ([join $failures {; }])"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]
puts [format "core                %10.1f um2  %.2f x %.2f um" $core_area [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
puts [format "standard cells      %10.1f um2  %7d logic cells, %d taps" $cell_area [dict get $counts logic] [dict get $counts taps]]
puts [format "macros              %10.1f um2  %7d" $macro_area [dict get $counts macros]]
puts [format "fill and decap                      %7d (not counted)" [dict get $counts fill]]
puts [format "utilization         %10.1f %%" $utilization]
puts [format "flavours            %7d LVT, %d SLVT, %d RVT" [dict get $counts lvt] [dict get $counts slvt] [dict get $counts rvt]]
puts [format "SLVT share          %10.1f %% of logic cells (%.1f %% of their area), limit %.1f %%" \
    $slvt_share [expr {100.0 * $slvt_area / $logic_area}] $slvt_limit]

if {$slvt_share > $slvt_limit} {
    puts [format "check_cells: FAIL (SLVT share %.1f%% above %.1f%%)" $slvt_share $slvt_limit]
    exit 1
}
puts "check_cells: PASS"
exit 0
