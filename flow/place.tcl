source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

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

# SCAN CHAINS
source [file dirname [info script]]/scan_chains.tcl
write_stage global

# ELECTRICAL REPAIR
# -case_ports also builds the trees of test_mode and scan_en.
estimate_parasitics -placement
repair_design -case_ports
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
