# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh of M7, M8 and M9 with the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# A speed grade that draws more current sets a denser M8 and M9 mesh in PDN_MESH_PITCH, since those layers
# carry no signals.
set mesh_pitch [expr {[info exists ::env(PDN_MESH_PITCH)] ? $::env(PDN_MESH_PITCH) : 21.6}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays between M6 and M7 break the kit's cut spacing, and the M8 to M9 arrays its wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRID
# The memories' supply pins are M4 bars. Over them the grid keeps to an M5 strap pair every 8 um, an
# M6 pair every 10.8 um and an M7 pair every 10.8 um, which leaves most of M5 to M7 to the signals
# that cross the macro row. The grid's own M7 pair, 1 um in from the edge, reaches the M8 mesh even
# over the 8.4 um memories, which the core's M7 straps can miss.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
