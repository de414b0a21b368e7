source [file dirname [info script]]/setup.tcl

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive. SDFH has only an inverted output, as DFFHQN
# has, so D, CLK and QN keep their nets and the chains invert at each stage. SE takes scan_en. SI takes
# the flop's own output until the chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "the design has no scan_en net" }

set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] {DFFHQNx\d_ASAP7_75t_}]
set swapped 0
foreach entry $flops {
    lassign $entry inst master_name
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block [$block makeNewNetName]]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQ}]]
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left > 0} { error "plain flops are left without a scan twin" }

write_stage scan
