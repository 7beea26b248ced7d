set level acc_slice
source [file join [file dirname [info script]] .. common.tcl]

read_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across them, and M6 straps that are the slice's supply pins for the top's M7.
# M6 runs at twice the M5 pitch to leave the wire-bound pack and unpack networks more of M6; the drop stays
# well under the slice's 1.5% share because the top feeds every M6 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 rails over their full width; the core's M5 straps cross them.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage 2_floorplan
