if {[llength $argv] != 6} { error "usage: equivalence_job.tcl JOB TOP THREADS BUDGET_S CLOCKS HELD_LOW" }
lassign $argv job top threads budget clocks held_low

# LIBRARIES
# The slow corner and the memories, as synthesis reads them; a cell's function is the same at every corner.
source [file dirname [info script]]/../flow/platform.tcl
set libraries [list {*}$slow_libs {*}$macro_libs]
foreach library $libraries {
    if {![file exists $library]} { error "no library at $library" }
}

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# JOB
# Registers are free state, not paired by name, because the reference names most of its registers
# after cells. golden_x stays free, so the netlist must agree whatever an x of the reference holds.
# With several clocks control_rule has to be off, so glitches on clocks and resets go unchecked.
# The job reads its inputs from in/, because the tool refuses inputs in its own folder.
set held [join [lmap port $held_low { string cat $port ": 0" }] {, }]
set file [open $job w]
puts $file "input_paths:"
puts $file "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $file "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: [quoted $libraries]"
puts $file "coarse_cells: true"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "clock: [quoted $clocks]"
puts $file "constants: {$held}"
puts $file "control_rule: off"
puts $file "hints: \['in/stages'\]"
puts $file "threads: $threads"
puts $file "budget_wall_s: $budget"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
close $file
