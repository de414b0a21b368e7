# Functional mode of the 12.5 GBd grade: clk_dsp at 1.5625 GHz (640 ps), the divided clocks, uncertainties,
# port budgets and bounds scaled with it; clk_ring, clk_scan and the rest as in golmud_cfo_func.sdc.

# CLOCKS
create_clock -name clk_dsp -period 640 [get_ports clk_dsp]

# The divided clocks leave the two clock gates on every second and every fourth clk_dsp edge.
# Paths between clk_dsp, clk_h and clk_q are timed at this real ratio, with no exception between them.
create_generated_clock -name clk_h -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 5} [get_pins u_clocks/u_gate_h/u_cell/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 9} [get_pins u_clocks/u_gate_q/u_cell/GCLK]

create_clock -name clk_ring -period 5000 [get_ports clk_ring]

set_clock_uncertainty -setup 19.2 [get_clocks clk_dsp]
set_clock_uncertainty -setup 38.4 [get_clocks clk_h]
set_clock_uncertainty -setup 76.8 [get_clocks clk_q]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass clk_dsp and clk_ring, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have one typical view for every corner, so their arcs take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at our registers, as the neighbours' trees match ours.
source /opt/signoff/sdc.tcl

# EQUALIZER
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 255 [get_ports i_eq_*]
set_input_delay {*}$outside -min 0 [get_ports i_eq_*]

# FEC DECODER
set outside [at_mean_arrival clk_q]
set_output_delay {*}$outside -max 1152 [get_ports o_fec_*]
set_output_delay {*}$outside -min 0 [get_ports o_fec_*]

# MAC LINK
set outside [at_mean_arrival clk_h]
set_input_delay {*}$outside -max 642 [get_ports i_mac_*]
set_input_delay {*}$outside -min 0 [get_ports i_mac_*]
set_output_delay {*}$outside -max 642 [get_ports o_mac_*]
set_output_delay {*}$outside -min 0 [get_ports o_mac_*]

# REGISTER RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2500 [get_ports i_ring_*]
set_input_delay {*}$outside -min 0 [get_ports i_ring_*]
set_output_delay {*}$outside -max 2500 [get_ports o_ring_*]
set_output_delay {*}$outside -min 0 [get_ports o_ring_*]

# SCAN PORTS
# They carry no function in this mode. clk_scan, test_mode and scan_en get half the clk_dsp period. Each
# scan_in and scan_out port gets half the period of the clock that runs its chain, found from the register
# that it meets, so that a chain of a divided clock or of clk_ring is not timed against clk_dsp. Before the
# chains are stitched a port meets no register, and clk_dsp stands in, as it does in a tool that cannot
# trace the netlist.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {![get_property $clock_pin is_register_clock]} continue
            set clocks [get_property $clock_pin clocks]
            if {[llength $clocks] == 1} { return [get_name $clocks] }
        }
    }
    return clk_dsp
}

set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 320 [get_ports {clk_scan test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {clk_scan test_mode scan_en}]
set chain_ports {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[catch {chain_clock $port} clock]} { set clock clk_dsp }
    dict lappend chain_ports $clock $port
}
dict for {clock ports} $chain_ports {
    set outside [at_mean_arrival $clock]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $half $port
            set_input_delay {*}$outside -min 0 $port
        } else {
            set_output_delay {*}$outside -max $half $port
            set_output_delay {*}$outside -min 0 $port
        }
    }
}

# RESETS
# Each reset is asserted asynchronously and released through its domain's reset synchronizer.
# The bound gets it to the first synchronizer stage within one clk_dsp period; hold is left to the synchronizer.
set_max_delay -ignore_clock_latency 640 -from [get_ports {rst_dsp_n rst_h_n rst_q_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_h_n rst_q_n rst_ring_n}]

# RING CROSSINGS
# clk_ring is asynchronous to the block's clocks. The ring node talks to clk_dsp and clk_h by four-phase
# handshakes with two-flop synchronizers, and holds the word stable while a request is up. Every path
# each way is bounded by one clk_dsp period, well inside the two receiving cycles of the synchronizer.
set_max_delay -ignore_clock_latency 640 -from [get_clocks clk_ring] -to [get_clocks {clk_dsp clk_h}]
set_max_delay -ignore_clock_latency 640 -from [get_clocks {clk_dsp clk_h}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_dsp clk_h}]
set_false_path -hold -from [get_clocks {clk_dsp clk_h}] -to [get_clocks clk_ring]
