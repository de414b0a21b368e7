foreach name {VIEWS_INPUT VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_CORNER VIEWS_LIB} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# DESIGN
# One corner a session: with several loaded, a divided clock's latency and the clock-to-output of the fast
# view take the slow corner's values.
source [file dirname [info script]]/platform.tcl
define_corners $corner
foreach lib [list {*}[corner_libs $corner] {*}$macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(VIEWS_INPUT)

# CONSTRAINTS
# The hand-off SDC of this mode and corner, without set_driving_cell, which would be counted into every arc.
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $text]} { error "$::env(VIEWS_SDC) sets a driving cell" }
read_sdc $::env(VIEWS_SDC)

# PARASITICS
source $platform_dir/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# MODEL
write_timing_model -library_name $::env(DESIGN_TOP)_${mode}_$corner -cell_name $::env(DESIGN_TOP) $::env(VIEWS_LIB)
puts "views_lib: $::env(VIEWS_LIB), mode $mode, corner $corner"
