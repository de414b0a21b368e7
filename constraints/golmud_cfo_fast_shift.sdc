# Shift mode of the 12.5 GBd grade: as golmud_cfo_shift.sdc, with the reset bound at one clk_dsp period of 640 ps.

# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Shift mode: both clock muxes pass clk_scan and the two clock gates are held open, so clk_scan reaches every flop.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its SI input.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# Every port gets half the shift period, from the mean clk_scan arrival at the registers.
source /opt/signoff/sdc.tcl
set resets [get_ports {rst_dsp_n rst_h_n rst_q_n rst_ring_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $resets} { lappend inputs $port }
}
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# The resets stay asynchronous in shift mode and keep the functional mode's bound, one clk_dsp period to the first synchronizer stage.
set_max_delay -ignore_clock_latency 640 -from $resets
set_false_path -hold -from $resets
