# TARGET
set insertion_target 380.0

# CLOCK ARRIVALS
# The mean arrival of a clock's rising edge at its registers, midway between early and late, in the
# functional mode at the slow corner. The shift mode's clk_scan reaches the same pins, so the arrival is
# read for that one scene.
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} { lappend pins $pin }
    }
    return $pins
}

proc mean_arrival {clock} {
    if {![dict exists $::clock_pins $clock]} { dict set ::clock_pins $clock [clock_registers $clock] }
    set head "($clock ^) r "
    set total 0.0
    set count 0
    foreach pin [dict get $::clock_pins $clock] {
        with_output_to_variable text { report_arrival -scene func_slow -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    expr {$total / $count}
}
set clock_pins {}

# ROOT DELAY
# Buffers behind a clock mux raise the whole tree until the clock's mean arrival is nearest its target.
# The last buffer is then sized for the smallest error. A call on an existing chain only sizes its last
# buffer, so the delay can be trimmed on global routes without new nets. The estimate is that of the
# stage, placement or global routes.
set root_delay_cell BUFx4_ASAP7_75t_L
set root_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The tool appends a number to each given name, so stages are named NAME_STAGE_ and found by pattern.
proc root_delay_chain {name} {
    set stages {}
    foreach cell [get_cells -quiet ${name}_*] {
        if {[regexp "^${name}_(\\d+)_" [get_name $cell] -> stage]} { lappend stages [list $stage $cell] }
    }
    lmap entry [lsort -integer -index 0 $stages] { lindex $entry 1 }
}

proc add_root_delay {mux clock target name estimate {grow 1}} {
    set net [get_name [get_nets -of_objects [get_pins $mux/Y]]]
    lassign [[$::block findInst $mux] getLocation] x y
    {*}$estimate
    set mean [mean_arrival $clock]
    set chain [root_delay_chain $name]
    if {[llength $chain]} { unset_dont_touch $chain }
    puts [format "root delay %s: mean %.1f ps with %d stages, target %.1f ps" $clock $mean [llength $chain] $target]

    # Whole stages
    while {$grow && $mean < $target && [llength $chain] < 20} {
        set stage [expr {[llength $chain] + 1}]
        lappend chain [insert_buffer -net $net -buffer_cell $::root_delay_cell \
                           -location [list [microns $x] [expr {[microns $y] + 0.27 * (2 + $stage % 4)}]] \
                           -buffer_name ${name}_${stage}_ -net_name ${name}_${stage}_]
        {*}$estimate
        set previous $mean
        set mean [mean_arrival $clock]
        puts [format "root delay %s: %2d stages, mean %.1f ps" $clock $stage $mean]
        if {$target - $previous < $mean - $target} {
            remove_buffers [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            {*}$estimate
            set mean $previous
            break
        }
    }
    if {![llength $chain]} { error "root delay of $clock: no stage to trim" }

    # Size of the last stage
    set last [lindex $chain end]
    set best [list [expr {abs($mean - $target)}] [get_property $last ref_name] $mean]
    foreach cell $::root_trim_cells {
        replace_cell $last $cell
        {*}$estimate
        set trial [mean_arrival $clock]
        if {abs($trial - $target) < [lindex $best 0]} { set best [list [expr {abs($trial - $target)}] $cell $trial] }
    }
    replace_cell $last [lindex $best 1]
    {*}$estimate
    set_dont_touch $chain
    puts [format "root delay %s: %d stages, last %s, mean %.1f ps" $clock [llength $chain] [lindex $best 1] [lindex $best 2]]
    if {[lindex $best 0] > 10.0} { puts "warning: root delay of $clock misses its target by [format %.1f [lindex $best 0]] ps" }
}
