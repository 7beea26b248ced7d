set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 2_floorplan

# BANDS
# Global placement starts every cell near the die's centre, which lies in the slice row, and pushes each out to
# whichever band is nearer; a third of the spill broadcast registers then landed north of the slices. Global
# placement therefore holds each cell in its band. The bands are let go before repair and legalization, whose
# new buffers would find no row outside them. A timed placement that went on from the banded one moved a third
# of the broadcast registers back across the slices, so timing is left to the repairs.
#
# Registers keep their module in their names, but gates do not. A register takes the band of its module, and a
# gate the band that most of its neighbours have, over nets of at most 32 pins, starting from the registers,
# the ports (NPU south, AXI and register port north) and the slices' pins (spill and reload south, block
# words and read words north). Cells that nothing reaches go north, where most of the logic is.
proc band_of_cells {south_modules north_modules} {
    set block [ord::get_db_block]
    set anchors {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        set votes {south 0 north 0}
        foreach bterm [$net getBTerms] {
            switch -glob [$bterm getName] {
                npu_* { dict incr votes south }
                axi_* - csr_* { dict incr votes north }
            }
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "acc_slice"} {
                switch -glob [[$iterm getMTerm] getName] {
                    sp_* - rl_* { dict incr votes south }
                    cw_* - cr_* { dict incr votes north }
                }
            }
        }
        dict set anchors $net $votes
    }

    array set band {}
    set open {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach {side modules} [list south $south_modules north $north_modules] {
            foreach module $modules {
                if {[string match $module.* $name]} {
                    set band($inst) $side
                    break
                }
            }
        }
        if {![info exists band($inst)]} {
            lappend open $inst
        }
    }

    while {[llength $open]} {
        set votes $anchors
        dict for {net count} $anchors {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[info exists band($other)]} {
                    dict set votes $net $band($other) [expr {[dict get $votes $net $band($other)] + 1}]
                }
            }
        }
        set still {}
        foreach inst $open {
            set south 0
            set north 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $votes $net]} {
                    incr south [dict get $votes $net south]
                    incr north [dict get $votes $net north]
                }
            }
            if {$south > $north} {
                set next($inst) south
            } elseif {$north > 0} {
                set next($inst) north
            } else {
                lappend still $inst
            }
        }
        if {[llength $still] == [llength $open]} {
            break
        }
        array set band [array get next]
        array unset next
        set open $still
    }
    foreach inst $open {
        set band($inst) north
    }
    return [array get band]
}

proc band_groups {bands} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set slice_bottom [$core yMax]
    set slice_top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "acc_slice"} {
            set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
            set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
        }
    }

    set groups {}
    foreach {side low high} [list south [$core yMin] $slice_bottom north $slice_top [$core yMax]] {
        set region [odb::dbRegion_create $block ${side}_band]
        odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
        dict set groups $side [odb::dbGroup_create $region ${side}_band]
    }
    set counts {south 0 north 0}
    foreach {inst side} $bands {
        [dict get $groups $side] addInst $inst
        dict incr counts $side
    }
    puts "bands: [dict get $counts south] cells south, [dict get $counts north] north"
    return [dict values $groups]
}

set groups [band_groups [band_of_cells {
    u_spill_port u_dispatch u_broadcast_* u_valid_* u_npu_block
    u_reload_side.u_reload_port u_reload_side.u_request_port
} {
    u_write_engine u_axi_block
    u_reload_side.u_size_table u_reload_side.u_read_router u_reload_side.u_request_path
    u_reload_side.u_register_file u_reload_side.u_csr_frontend
}]]

# GLOBAL PLACEMENT
# Below the default 0.7 because the stream buses crowd the south band.
set density [setting PLACE_DENSITY 0.64]
global_placement -routability_driven -density $density

foreach group $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

hook POST_GLOBAL_PLACE_TCL

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_tie_fanout -separation 0.5
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# TRIAL ROUTE
check_routability -report_file [file join $out_dir 3_place.congestion.rpt]

estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
