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
# gate the side of the slice row that its cone of logic reaches, as below. The gates whose cones reach both sides
# take the band that most of their neighbours have, starting from the registers, the ports (NPU to the port band,
# AXI and register port north) and the slices' pins (spill and reload south, block words and read words north).
# In the neighbours' vote a net of more than 32 pins, such as a select or reset tree that synthesis buffered,
# casts one vote for the band that most of its cells have. Cells that nothing reaches go north, where most of the
# logic is.
proc band_of_cells {modules} {
    set block [ord::get_db_block]
    set sides [dict keys $modules]
    set anchors {}
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > 32} {
            dict set wide $net 1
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
        set name [string map {\\ ""} [$inst getName]]
        dict for {side names} $modules {
            foreach module $names {
                if {[string match $module.* $name] || [string match "$module\\\[*" $name] ||
                        [string match "$module\$*" $name]} {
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

    # Cones. Each gate learns which sides of the slice row its cone reaches: the registers, slice pins and ports
    # behind it (fan-in) and ahead of it (fan-out). A gate whose fan-in lies on one side stands on that side, and
    # otherwise one whose fan-out does, so that a path that must cross the row crosses it once. Below the row a
    # gate joins the half that it drives. Gates banded by their neighbours alone sent the size table's row select
    # south with the departure register, and gates banded by the most of their loads sent the request control
    # across the row and back.
    set bit {port 1 south 2 north 4}
    set is_open {}
    foreach inst $open {
        dict set is_open $inst 1
    }
    array set fan_in {}
    array set fan_out {}
    array set in_mask {}
    array set out_mask {}
    foreach inst $open {
        set in_mask($inst) 0
        set out_mask($inst) 0
        set fan_in($inst) {}
        set fan_out($inst) {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$other isOutputSignal] == $output} {
                    continue
                }
                set mask 0
                if {[[$cell getMaster] getName] eq "acc_slice"} {
                    switch -glob [[$other getMTerm] getName] {
                        sp_* - rl_* { set mask 2 }
                        cw_* - cr_* { set mask 4 }
                    }
                } elseif {[info exists band($cell)]} {
                    set mask [dict get $bit $band($cell)]
                } elseif {[dict exists $is_open $cell]} {
                    lappend [expr {$output ? "fan_out" : "fan_in"}]($inst) $cell
                }
                if {$output} {
                    set out_mask($inst) [expr {$out_mask($inst) | $mask}]
                } else {
                    set in_mask($inst) [expr {$in_mask($inst) | $mask}]
                }
            }
            foreach bterm [$net getBTerms] {
                switch -glob [$bterm getName] {
                    npu_* { set mask 1 }
                    axi_* - csr_* { set mask 4 }
                    default { set mask 0 }
                }
                if {$output} {
                    set out_mask($inst) [expr {$out_mask($inst) | $mask}]
                } else {
                    set in_mask($inst) [expr {$in_mask($inst) | $mask}]
                }
            }
        }
    }
    foreach {masks neighbours} {in_mask fan_in out_mask fan_out} {
        for {set round 0} {$round < 200} {incr round} {
            set changed 0
            foreach inst $open {
                set mask [set ${masks}($inst)]
                foreach other [set ${neighbours}($inst)] {
                    set mask [expr {$mask | [set ${masks}($other)]}]
                }
                if {$mask != [set ${masks}($inst)]} {
                    set ${masks}($inst) $mask
                    set changed 1
                }
            }
            if {!$changed} {
                break
            }
        }
    }
    set still {}
    foreach inst $open {
        set side ""
        foreach mask [list $in_mask($inst) $out_mask($inst)] {
            if {$mask == 4} {
                set side north
                break
            } elseif {$mask != 0 && ($mask & 4) == 0} {
                set side below
                break
            }
        }
        if {$side eq "north"} {
            set band($inst) north
        } elseif {$side eq "below"} {
            set below [expr {($out_mask($inst) & 3) ? ($out_mask($inst) & 3) : ($in_mask($inst) & 3)}]
            set band($inst) [expr {$below == 2 ? "south" : "port"}]
        } else {
            lappend still $inst
        }
    }
    set open $still

    # The rest, whose cones reach both sides both ways, vote with their neighbours.
    while {[llength $open]} {
        set votes $anchors
        dict for {net count} $anchors {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[info exists band($other)]} {
                    dict set votes $net $band($other) [expr {[dict get $votes $net $band($other)] + 1}]
                }
            }
            if {[dict exists $wide $net]} {
                set tally [dict get $votes $net]
                set best ""
                set most 0
                foreach side $sides {
                    if {[dict get $tally $side] > $most} {
                        set best $side
                        set most [dict get $tally $side]
                    }
                    dict set tally $side 0
                }
                if {$best ne ""} {
                    dict set tally $best 1
                }
                dict set votes $net $tally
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

# The top's own registers go with what they reset or serve: the reset distribution by its branch, the per-slice
# stages by the slice edge they face, and the layer control beside the table.
set groups [band_groups [band_of_cells {
    port {
        u_spill_port u_npu_block reload_rst_n
        u_reload_side.u_reload_port u_reload_side.u_request_port
    }
    south {
        u_dispatch south_rst_n g_stage\[*\].u_credit
    }
    north {
        u_write_engine u_axi_write_block u_axi_read_block u_reload_side u_layer_control north_rst_n slice_rst_n
        u_core_reset
        g_stage\[*\].u_descriptor_valid g_stage\[*\].u_descriptor g_stage\[*\].u_pull_credit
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

# REPEATER REGISTERS
# A register between a driver and loads far from it has the same wire length anywhere on the way, so global
# placement leaves it by whichever end pulled hardest, and one side of it then takes the whole distance in a
# cycle. The broadcast registers of the spill bus, the read router's stage, the stages that carry the dispatch
# order north, the write data's pin registers and the slices' reset registers are therefore set at the centre of
# the box round their driver and loads, outside the slice row, before the chains are stitched.
proc centre_repeaters {patterns min_span} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_low [$core yMax]
    set row_high [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "acc_slice"} {
            set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
            set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        if {!$match} {
            continue
        }

        # ASAP7's scan flops have only QN, so an inverter or buffer after the register goes with it and its
        # loads count as the register's.
        set xs {}
        set ys {}
        set followers {}
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D"} {
                lappend nets $net driver
            } elseif {$pin in {Q QN}} {
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell ne $inst && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                        lappend followers $cell
                        set output [[$cell findITerm Y] getNet]
                        if {$output ne "NULL"} {
                            lappend nets $output loads
                        }
                    }
                }
                lappend nets $net loads
            }
        }
        foreach {net role} $nets {
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || $cell in $followers} {
                    continue
                }
                if {($role eq "driver") != [$other isOutputSignal]} {
                    continue
                }
                lassign [$other getAvgXY] ok x y
                if {$ok} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        if {max($x_high - $x_low, $y_high - $y_low) < $min_span * $dbu} {
            continue
        }

        set master [$inst getMaster]
        set x [expr {($x_low + $x_high) / 2 - [$master getWidth] / 2}]
        set y [expr {($y_low + $y_high) / 2 - [$master getHeight] / 2}]
        if {$y + [$master getHeight] > $row_low && $y < $row_high} {
            set y [expr {$y < ($row_low + $row_high) / 2 ? $row_low - [$master getHeight] : $row_high}]
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        foreach cell [concat [list $inst] $followers] {
            $cell setLocation [expr {int($x)}] [expr {int($y)}]
        }
        incr moved
    }
    puts "repeater registers set at the centre of their nets: $moved"
}

centre_repeaters {u_dispatch.sp_data* u_reload_side.u_read_router.stage_* u_queue_push.* u_queue_entry.*
    u_queue_return.* u_write_engine.u_data.axi_wdata* slice_rst_n*} 120

# PORT BLOCKS
# The synchronisers that hold a port's valid and ready outputs low in reset stand among those ports. Global
# placement drew the AXI port's towards the reset pin on the west edge, 270 um from the nearest AXI pin. The AXI
# write and read channels each have their own, among their own pins.
set port_blocks {
    u_axi_write_block.* {axi_awvalid axi_awready axi_wvalid axi_wready axi_bvalid axi_bready}
    u_axi_read_block.* {axi_arvalid axi_arready axi_rvalid axi_rready}
    u_npu_block.* {npu_*valid npu_*ready}
}
foreach {pattern ports} $port_blocks {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        foreach port $ports {
            if {[string match $port [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set core [$block getCoreArea]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]
    # The gates that the synchronisers drive go with them: each one's reset bypass, which the functional mode
    # holds on the synchronised side. Left to global placement on run T18, the AXI4 write channels' bypass gate
    # stood 140 um south of its synchroniser, beside the scan-mode and reset nets from the west edge, and the
    # way to axi_bready went down and back up again (output setup -47.5 ps).
    set moved {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend moved $inst
        }
    }
    set followers {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && [lsearch -exact $moved $gate] < 0 && ![[$gate getMaster] isBlock]
                        && ![[$gate getMaster] isSequential] && [lsearch -exact $followers $gate] < 0} {
                    lappend followers $gate
                }
            }
        }
    }
    foreach inst [concat $moved $followers] {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
    puts "port block $pattern: [llength $moved] cells and [llength $followers] gates that they drive moved to its ports"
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
#
# The long paths lose much of their slack after this stage: on run T14 the reload gather from 55 ps here to
# -75 ps at sign-off, the spill broadcast into the slices from 60 to -103 ps, through hold cells, the tree's
# skew and the routed wires. Repair here aims at a margin, while cells are still free to move.
estimate_parasitics -placement
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -setup_margin [setting PLACE_SETUP_MARGIN 60]
detailed_placement
check_placement

# TRIAL ROUTE
check_routability -report_file [file join $out_dir 3_place.congestion.rpt]

estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
