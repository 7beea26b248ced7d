set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bands get the slice's own grid of rails, M5 and M6. M7 straps run over the whole die, slices included,
# and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts of V6 stand at least 45 nm apart by the rule deck, which the generated arrays do not keep.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SLICES
# Each slice brings its M6 straps as supply pins, joined from the M7 straps above.
define_pdn_grid -name slice -macro -cells acc_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

# TABLE SRAMS
define_pdn_grid -name table -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 0
add_pdn_connect -grid table -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage 2_floorplan
