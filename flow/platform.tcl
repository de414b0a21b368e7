# ASAP7 VIEWS
# Read in place from the flow scripts' platform folder, never copied.
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# Flops and clock cells come from LVT alone, so the SLVT sequential file is not read.
proc corner_libs {corner} {
    global lib_dir
    set files {}
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
        }
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
    return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Barred cells: the kit's weak cells, which have poor pin access, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_L
