source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clocks.tcl

# CLOCK PLAN
# The tree is balanced, then scheduled: clk_dsp registers that exchange data with clk_h or clk_q come
# late in the clk_dsp window, the divided-clock registers that meet them early in theirs, and the
# memories a little early, which eases hold at their inputs. Offsets are in ps against the bulk of
# the clk_dsp registers, and a root delay then brings clk_dsp to its insertion target.
set crossing_late 25.0
set divided_crossing 50.0
set divided_other 80.0
set divided_output 69.0
set memory_early -15.0
set skew_limit 20.0
set sink_slew_limit 60.0

# Registers of each clock that launch to or capture from another of the three synchronous clocks.
proc crossing_pins {} {
    set found {}
    foreach from {clk_dsp clk_h clk_q} {
        foreach to {clk_dsp clk_h clk_q} {
            if {$from eq $to} continue
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set capture [get_property $end endpoint_clock_pin]
                if {$capture eq "" || [get_property [get_property $end endpoint] is_port]} continue
                dict set found $to [get_full_name $capture] 1
                foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only] {
                    if {![get_property $start is_register_clock]} continue
                    if {$from in [lmap clock [get_property $start clocks] { get_name $clock }]} {
                        dict set found $from [get_full_name $start] 1
                    }
                }
            }
        }
    }
    return $found
}

# Each register and memory clock pin gets the offset of its group as a latency, which the tree
# builder turns into skew.
set crossing [crossing_pins]
set offsets {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set name [get_full_name $pin]
    set is_crossing [dict exists $crossing $clock $name]
    set is_memory [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]
    switch $clock {
        clk_dsp { set offset [expr {$is_memory ? $memory_early : $is_crossing ? $crossing_late : 0.0}] }
        clk_h   { set offset [expr {$is_memory ? $divided_other + $memory_early : $is_crossing ? $divided_crossing : $divided_other}] }
        clk_q   { set offset $divided_output }
        default { continue }
    }
    if {$offset != 0.0} { set_clock_latency $offset $pin }
    dict incr offsets [format "%-8s %-8s %+4.0f" $clock [expr {$is_memory ? "memory" : $is_crossing ? "crossing" : "other"}] $offset]
}
dict for {group count} $offsets { puts "clock plan: $group ps  $count sinks" }

# TREE
flow_clock_tree $skew_limit $sink_slew_limit

# ROOT DELAYS
# clk_dsp gets buffers behind its mux up to its insertion target, which raises clk_h and clk_q with it.
# clk_ring gets buffers behind its own mux up to the middle of clk_dsp and clk_h. In shift mode clk_scan
# runs through both trees, and a ring tree at its natural 150 ps left the ring registers 300 ps ahead of
# their clk_h neighbours.
add_root_delay u_clocks/u_mux_dsp/u_cell clk_dsp $insertion_target clock_root_delay {estimate_parasitics -placement}
set ring_target [expr {([mean_arrival clk_dsp] + [mean_arrival clk_h]) / 2}]
add_root_delay u_clocks/u_mux_ring/u_cell clk_ring $ring_target ring_root_delay {estimate_parasitics -placement}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_constraints func
add_mode shift
estimate_parasitics -placement
write_stage tree
report_stage tree

# TIMING REPAIR
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin 5 -skip_vt_swap
detailed_placement
check_placement -verbose
write_stage cts

# REPORTS
estimate_parasitics -placement
report_stage cts
