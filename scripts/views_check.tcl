foreach name {VIEWS_SIDE VIEWS_MODE VIEWS_CORNER VIEWS_SDC VIEWS_TABLE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)

# DESIGN
# flat: the routed block with its parasitics and the hand-off SDC. committed: the same under the committed
# SDC, as sign-off reads it. model: a test top that holds the block as its LEF and Liberty model, with the
# SDC that a top puts around the model. One corner a session.
source [file dirname [info script]]/../flow/platform.tcl
define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
switch $side {
    flat - committed {
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
        read_db $::env(VIEWS_INPUT)
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        set_propagated_clock [all_clocks]
        source $platform_dir/setRC.tcl
        read_spef $::env(VIEWS_SPEF)
    }
    model {
        foreach name {VIEWS_LIB VIEWS_LEF VIEWS_WRAPPER} {
            if {![file exists $::env($name)]} { error "no $name at '$::env($name)'" }
        }
        read_liberty -corner $corner $::env(VIEWS_LIB)
        read_lef $tech_lef
        foreach lef $cell_lefs { read_lef $lef }
        read_lef $::env(VIEWS_LEF)
        read_verilog $::env(VIEWS_WRAPPER)
        link_design $::env(DESIGN_TOP)_test_top
        set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
        if {$masters ne [list $::env(DESIGN_TOP)]} { error "the test top holds $masters" }
        read_sdc $::env(VIEWS_SDC)
    }
    default { error "unknown side $side" }
}

# PORT GROUPS
# Ports that are a clock's source in this mode are left out.
set groups {
    i_eq     {i_eq_*}
    o_fec    {o_fec_*}
    i_mac    {i_mac_*}
    o_mac    {o_mac_*}
    i_ring   {i_ring_*}
    o_ring   {o_ring_*}
    scan_in  {scan_in*}
    scan_out {scan_out*}
    resets   {rst_*}
    test     {test_mode scan_en clk_scan clk_dsp clk_ring}
}
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}

set rows {}
dict for {group patterns} $groups {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] ni $sources} { lappend ports $port }
    }
    if {![llength $ports]} { error "no port in group $group" }
    set direction [lsort -unique [lmap port $ports { get_property $port direction }]]
    if {[llength $direction] != 1} { error "group $group mixes directions" }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check path_delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths $option $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            lappend rows [format "%-8s %-5s %10s" $group $check none]
        } else {
            lassign $worst slack from to
            lappend rows [format "%-8s %-5s %10.2f %s -> %s" $group $check $slack $from $to]
        }
    }
}

set file [open $::env(VIEWS_TABLE) w]
puts $file "views check $side $::env(VIEWS_MODE) $corner"
puts $file [join $rows \n]
close $file
puts [join $rows \n]
