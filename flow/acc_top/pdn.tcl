set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCKS BY ROLE
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set slice_bottom Inf
set slice_top -Inf
set tables {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        acc_slice {
            set slice_bottom [expr {min($slice_bottom, [$box yMin] / double($dbu))}]
            set slice_top [expr {max($slice_top, [$box yMax] / double($dbu))}]
        }
        fakeram7_2048x39 { lappend tables $box }
    }
}

# CORE GRID
# The drop analysis feeds the grid at the M7 straps, which are the top's supply pins, so the top's own drop
# builds up on M6 and below. M7 runs at half the former pitch and under a third of the former width: each M6
# strap carries its current half as far, and the straps take fewer M7 tracks than before. M5 straps of 0.216 um
# take four V5 cuts where 0.12 um took two. The implementation plan derives the sizes in its section on the
# power grid.
set rail_pitch 0.54
set m5_pitch 5.4
set m5_offset 1.5
set m5_width 0.216
set m6_pitch 10.8
set m7_pitch 10.8
set m7_width 0.16
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 5.4

# The hottest rows of the south band lie right under the slices, where the bus registers drive the slices'
# pins, and in run T15 the M5 straps there reached 9 um beyond the last M6 strap (7 mV). The M6 pattern is
# therefore set to end 2 um under the slice row, which leaves 5 um from the row's top edge to the first pair of
# the north band. A pair right above the slices would sit in the horizontal congestion of run T15.
set edge_gap 2.0
set south_pair [expr {$slice_bottom - $edge_gap - 0.288 - 0.096 - 0.144 - $core_y}]
set m6_offset [expr {fmod($south_pair, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Rows beside the table SRAMs end up to 5 um past the last M5 strap, and in run T15 the rails of such an end
# fed a clock buffer through 4 um of 18-nm metal (12 mV). Each row end beside an SRAM therefore gets an M5 pair
# within 1.2 um, one more pair where the pattern has none there. A pair is ground, then power one gap on.
set m5_gap [expr {$m5_width + 0.072}]
set m5_reach 1.2
foreach box $tables {
    set row_end -Inf
    set row_start Inf
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] <= [$box xMin]} {
            set row_end [expr {max($row_end, [$row_box xMax] / double($dbu))}]
        }
        if {[$row_box xMin] >= [$box xMax]} {
            set row_start [expr {min($row_start, [$row_box xMin] / double($dbu))}]
        }
    }

    # West end, then east end: the ground centre nearest the end, the farthest that still serves it, and the
    # pattern's ground straps around them
    foreach {near far} [list [expr {$row_end - $m5_width / 2 - $m5_gap}] [expr {$row_end - $m5_reach}] \
                             [expr {$row_start + $m5_width / 2}] [expr {$row_start + $m5_reach - $m5_gap}]] {
        set low [expr {min($near, $far)}]
        set high [expr {max($near, $far)}]
        set first [expr {int(floor(($low - $core_x - $m5_offset) / $m5_pitch)) - 1}]
        set pattern {}
        set served 0
        for {set k $first} {$k < $first + 4} {incr k} {
            set other [expr {$core_x + $m5_offset + $k * $m5_pitch}]
            lappend pattern $other
            if {$other >= $low && $other <= $high} {
                set served 1
            }
        }
        if {$served} continue

        # The new pair stands one pair's width and gap off the pattern's straps. Closer, the grid generator left
        # its power strap out.
        set clear [expr {3 * $m5_gap}]
        set centre $near
        foreach other $pattern {
            if {abs($centre - $other) < $clear} {
                set centre [expr {$centre < $other ? $other - $clear : $other + $clear}]
            }
        }
        if {$centre < $low || $centre > $high} {
            error "no room for an M5 pair at the row ends beside the SRAM at [$box xMin] [$box yMin]"
        }
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -number_of_straps 1 \
            -offset [expr {$centre - $core_x}]
    }
}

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
