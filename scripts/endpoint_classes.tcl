source [file dirname [info script]]/../flow/setup.tcl

# CONSTRAINTS
# The stage is read as the tree stage reports it: propagated clocks, budgets from the built tree, and
# wires estimated from the placement or from the global routes where the database has them.
set ::clock_tree_built 1
read_mode_constraints func
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# CLASSES
# Each failing setup endpoint at the slow corner goes to the first class whose pattern its start or end
# matches; the patterns follow the units' instance names.
proc endpoint_class {start end launch capture} {
    if {[string match i_eq_* $start]} { return "equalizer broadcast" }
    if {[string match i_mac_* $start] || [string match o_mac_* $end] || [string match o_fec_* $end]} { return "MAC and FEC ports" }
    if {[string match *nco* $end]} { return "NCO accumulator" }
    if {[string match *u_macro* $start]} { return "memory read bus" }
    if {$launch ne $capture} { return "crossings to the divided clocks" }
    if {[string match u_gearbox/* $end]} { return "gearbox fan-in" }
    if {[string match u_xcorr/* $end]} { return "cross-correlator" }
    return "other"
}

set counts {}
set worst {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set class [endpoint_class $start $end $launch $capture]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
}
puts "endpoint classes: failing setup endpoints at the slow corner"
dict for {class count} $counts {
    lassign [dict get $worst $class] slack start end
    puts [format "  %-32s %6d  worst %7.1f ps  %s -> %s" $class $count $slack $start $end]
}
if {![dict size $counts]} { puts "  none" }
