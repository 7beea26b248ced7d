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
# The south band is split in two. Left to itself the placer drew the spill port and the 9,420 flops of the
# reload FIFO up against the slices' south pins, so every bus ran along the band's upper 90 um and overflowed
# there. The port band below holds the NPU port logic and the FIFO behind the pins, the broadcast repeaters stay
# under the slices, and the buses between them can spread over the band's whole height.
#
# Registers keep their module in their names, but gates do not. A register takes the band of its module, and a
# gate the band that most of its neighbours have, over nets of at most 32 pins, starting from the registers,
# the ports (NPU to the port band, AXI and register port north) and the slices' pins (spill and reload south,
# block words and read words north). Cells that nothing reaches go north, where most of the logic is.
proc band_of_cells {modules} {
    set block [ord::get_db_block]
    set sides [dict keys $modules]
    set anchors {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        set votes {}
        foreach side $sides {
            dict set votes $side 0
        }
        foreach bterm [$net getBTerms] {
            switch -glob [$bterm getName] {
                npu_* { dict incr votes port }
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
        dict for {side names} $modules {
            foreach module $names {
                if {[string match $module.* $name]} {
                    set band($inst) $side
                    break
                }
            }
            if {[info exists band($inst)]} {
                break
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
            set tally {}
            foreach side $sides {
                dict set tally $side 0
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $votes $net]} {
                    foreach side $sides {
                        dict incr tally $side [dict get $votes $net $side]
                    }
                }
            }
            set best ""
            set most 0
            foreach side $sides {
                if {[dict get $tally $side] > $most} {
                    set best $side
                    set most [dict get $tally $side]
                }
            }
            if {$best ne ""} {
                set next($inst) $best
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

# The port band takes the lower half of the south band.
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
    set port_top [expr {([$core yMin] + $slice_bottom) / 2}]

    set groups {}
    set counts {}
    foreach {side low high} [list port [$core yMin] $port_top south $port_top $slice_bottom \
            north $slice_top [$core yMax]] {
        set region [odb::dbRegion_create $block ${side}_band]
        odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
        dict set groups $side [odb::dbGroup_create $region ${side}_band]
        dict set counts $side 0
    }
    foreach {inst side} $bands {
        [dict get $groups $side] addInst $inst
        dict incr counts $side
    }
    puts "bands: [join [lmap {side count} $counts { set text "$count cells $side" }] {, }]"
    return [dict values $groups]
}

set groups [band_groups [band_of_cells {
    port {
        u_spill_port u_npu_block
        u_reload_side.u_reload_port u_reload_side.u_request_port
    }
    south {
        u_dispatch u_broadcast_* u_valid_*
    }
    north {
        u_write_engine u_axi_block
        u_reload_side.u_size_table u_reload_side.u_read_router u_reload_side.u_request_path
        u_reload_side.u_register_file u_reload_side.u_csr_frontend
    }
}]]

# GLOBAL PLACEMENT
# The top's cells fill some 4% of its core but carry the stream buses, so a low density spreads the south
# band's logic along the band. At 0.4 the reload and request control below the central channel still packed to
# that density under the buses, and 2,678 tracks of the trial route asked for over 115%.
set density [setting PLACE_DENSITY 0.25]
global_placement -routability_driven -density $density

foreach group $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

hook POST_GLOBAL_PLACE_TCL

# ELECTRICAL REPAIR
# The hold delay cells are barred until hold repair, since as repeaters on long nets they took 140 ps a stage.
set_dont_use {HB*xp67_ASAP7*}
estimate_parasitics -placement
repair_tie_fanout -separation 0.5
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
improve_placement

# TIMING REPAIR
# Ideal clocks still, so the reach of each broadcast across the die is what is repaired here. Cell area counts
# for little at 4% utilization, and at the default price of area the repair stopped with long nets on chains
# of BUFx2 repeaters.
estimate_parasitics -placement
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# TRIAL ROUTE
check_routability -report_file [file join $out_dir 3_place.congestion.rpt]

estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
