foreach name {VIEWS_INPUT VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_CORNER VIEWS_BUDGETS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set budgets $::env(VIEWS_BUDGETS)

# DESIGN
# One corner a session, so that the divided clocks' latencies come from this corner alone.
source [file dirname [info script]]/platform.tcl
define_corners $corner
foreach lib [list {*}[corner_libs $corner] {*}$macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(VIEWS_INPUT)

# CONSTRAINTS
# The committed SDC of the mode, read as sign-off reads it behind a built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# PORT DELAYS AS APPLIED
# The constraints are written back out with every port delay on a line of its own, with the clock and
# the reference register that the budget counts from.
set written $budgets.written.sdc
write_sdc -digits 4 $written
set file [open $written]
set lines [split [read $file] \n]
close $file

set rows {}
set references {}
foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command value options]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} { error "port delay without a clock: $line" }
    if {![regexp {\-(min|max) } $options -> bound]} { error "port delay without -min or -max: $line" }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $options -> port]} { error "port delay on no single port: $line" }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
    if {[regexp {latency_included} $options]} { error "port delay already counts the clock latency: $line" }
    lappend rows [list $command $bound $clock $port $value $reference]
    if {$reference ne ""} { dict set references $reference $clock }
}
if {![llength $rows]} { error "the constraints of $mode set no port delay" }

# CLOCK ARRIVALS
# The arrival of each reference register's clock, early and late, and the mean arrival of each clock at
# its registers (memories aside) for the notes.
proc pin_arrival {name} {
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "reference pin $name is not one pin" }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { error "no clock arrival at $name" }
    list $early $late
}

set sums {}
set counts {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set clock [get_name $clocks]
    if {![dict exists $sums $clock]} { dict set sums $clock 0.0 }
    dict set sums $clock [expr {[dict get $sums $clock] + ($early + $late) / 2}]
    dict incr counts $clock
}

# BUDGETS
# An input's latest arrival counts from the reference's late clock and its earliest from the early one;
# an output's required times the other way round, as sign-off's port timing takes them.
set file [open $budgets w]
puts $file "# mode $mode corner $corner"
foreach clock [lsort [dict keys $counts]] {
    puts $file [format "clock\t%s\t%.4f\t%d" $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}] [dict get $counts $clock]]
}
dict for {reference clock} $references {
    lassign [pin_arrival $reference] early late
    dict set arrivals $reference [list $early $late]
    puts $file [format "reference\t%s\t%s\t%.4f\t%.4f" $clock $reference $early $late]
}
foreach row $rows {
    lassign $row command bound clock port value reference
    set early 0.0
    set late 0.0
    if {$reference ne ""} { lassign [dict get $arrivals $reference] early late }
    if {$command eq "set_input_delay"} {
        set number [expr {$value + ($bound eq "max" ? $late : $early)}]
    } else {
        set number [expr {$value - ($bound eq "max" ? $early : $late)}]
    }
    puts $file [format "delay\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $command $bound $clock $port $value $number]
}
close $file
file delete $written
puts "views_sdc: $budgets, [llength $rows] port delays, [dict size $references] reference registers"
