# SETTINGS FROM THE ENVIRONMENT
set repo_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir [setting OUT [file join $repo_dir build $level]]
set sdc_file [setting SDC [file join $repo_dir constraints $level.func.sdc]]
file mkdir $out_dir

set_thread_count [setting THREADS 4]

# One line for each pin that place_pin moves onto its track
suppress_message PPL 70

# TECHNOLOGY AND CELLS
set vt_flavors {L R SL}
set sram_masters {fakeram7_64x256 fakeram7_2048x39}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
}

# The top reads the hardened slice as a block of its own.
if {$level eq "acc_top"} {
    set slice_dir [setting SLICE_OUT [file join $repo_dir build acc_slice]]
    read_lef [setting SLICE_LEF [file join $slice_dir acc_slice.lef]]
}

# LIBERTY BY CORNER
# Standard cells first, because the first library sets the command units (ps, fF).
define_corners slow fast

set corner_libraries {}
foreach {corner tag} {slow SS fast FF} {
    set lib_dir $platform_dir/lib/NLDM
    foreach vt $vt_flavors {
        dict lappend corner_libraries $corner \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }

    # The SRAMs have a typical view only, read at both corners.
    foreach sram $sram_masters {
        dict lappend corner_libraries $corner $lib_dir/$sram.lib
    }

    if {$level eq "acc_top"} {
        set slice_lib [setting SLICE_LIB_[string toupper $corner] [file join $slice_dir acc_slice_$corner.lib]]
        if {[file exists $slice_lib]} {
            dict lappend corner_libraries $corner $slice_lib
        } else {
            puts "WARNING: no $corner timing view of acc_slice at $slice_lib, so paths into the slices are untimed"
        }
    }

    foreach lib [dict get $corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# CELL CHOICE
# The platform bars the weak xp cells, but the HB delay cells are the cheapest hold buffers in front of the SRAMs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

set tap_master TAPCELL_ASAP7_75t_L
# SLVT clock buffers take about 35 ps off the slice's tree of some 290 ps, which the top's trunk needs; they
# are under 2% of the cells, against the 35% allowed for SLVT.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Each threshold flavour has its own implant layer, so each needs fillers of its own.
set filler_masters {}
foreach vt $vt_flavors {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${filler}_ASAP7_75t_$vt
    }
}

# GRIDS
set row_height 0.27
set site_width 0.054

# Sites, M3 tracks (0.036) and M5 tracks (0.048) all repeat every 0.432 um, and rows and M4 tracks every 2.16 um.
# Macros and blocks placed on these steps keep their pins on the tracks of the level above.
set x_step 0.432
set y_step 2.16

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# LAYERS
# The top's trunk crosses the die from the west edge, so its clock runs on M6 and M7 alone (12 ohm/um against 19
# on M5); in a trial tree that took about 20 ps off the way to the slices.
set top_layer [dict get {acc_slice M6 acc_top M7} $level]
set clock_layers [dict get {acc_slice M4-M6 acc_top M6-M7} $level]

# M2 keeps half its tracks for pin access.
proc set_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock $::clock_layers
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-$::top_layer 0.25
}

# WIRE VALUES
# The platform's clock wire (51 ohm/um) is a mix of low layers; trees here run on M5 and M6 in a slice and on M6
# and M7 at the top (19, 12 and 13 ohm/um).
proc set_wires {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer [dict get {acc_slice M5 acc_top M6} $::level]
}

# CONSTRAINTS
# Both modes are timed in one session, so that repairs also see the scan shift paths, which the functional
# mode's case analysis turns off. The functional scenes keep the corner names slow and fast. The shift mode
# leaves the scan enable free (shift_scan_en_free), since with it held at 1 the timer passes no clock through
# the clock gates and repairs would not see the registers behind them.
set ::shift_scan_en_free 1
set shift_sdc_file [setting SHIFT_SDC [file join $repo_dir constraints $level.shift.sdc]]

proc read_constraints {} {
    set modes [list func $::sdc_file]
    if {[file exists $::shift_sdc_file]} {
        lappend modes shift $::shift_sdc_file
    }

    foreach {mode file} $modes {
        set_mode $mode
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
        read_sdc -mode $mode $file
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }

    if {[dict exists $modes shift] && ![info exists ::shift_scenes]} {
        foreach corner {slow fast} {
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
            lappend ::shift_scenes shift_$corner
        }
    }
    set_mode func
    set_wires
}

# STAGE DATABASES
proc read_stage {name} {
    read_db [setting IN [file join $::out_dir $name.odb]]
    set_layers
    read_constraints
}

proc hook {name} {
    set script [setting $name ""]
    if {$script ne ""} {
        puts "hook $name: $script"
        uplevel #0 [list source $script]
    }
}

proc write_stage {name} {
    write_db [file join $::out_dir $name.odb]
    write_def [file join $::out_dir $name.def]
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and its logic. The route stages insert them ahead of
# their repairs, which then count their delay (added after hold repair, one cost a slice input 37 ps), and again
# after them for any input whose buffer a repair took out.
proc buffer_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net
        puts "buffer on input [$bterm getName]"
    }
}

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the registers. Their clock
# pins come off the clock before the tree is built and go back after it, each behind a buffer of its own that
# hangs on the same net as a register leaf near it.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
                    $iterm disconnect
                }
            }
        }
    }
    return $detached
}

proc attach_sram_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    estimate_parasitics -placement

    # Feeds are chosen before any edit, so that the timer is not brought up to date after each one.
    set plan {}
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y

        # Of the leaves nearest to the pin, the one fed latest gives the SRAM's buffer the registers' arrival.
        # Only leaves reached through buffers from the SRAM's own clock net count; one behind a clock gate would
        # gate the SRAM.
        set ranked {}
        foreach leaf [buffer_tree_leaves [$block findNet $net_name]] {
            lassign [$leaf getLocation] x y
            lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
        }
        set feed [$block findNet $net_name]
        set chosen none
        set latest -1e30
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
            set leaf [lindex $candidate 1]
            set arrival [late_arrival [$leaf findITerm A]]
            if {$arrival > $latest} {
                set latest $arrival
                set feed [[$leaf findITerm A] getNet]
                set chosen [$leaf getName]
            }
        }
        lappend plan [list $inst_name $pin_name $feed $chosen $pin_x $pin_y]
    }

    foreach entry $plan {
        lassign $entry inst_name pin_name feed chosen pin_x pin_y
        [[$block findInst $inst_name] findITerm $pin_name] connect $feed

        # Just outside the pin side of the SRAM; legalization finds the site.
        set side [expr {[[$block findInst $inst_name] getOrient] eq "MY" ? 1 : -1}]
        set x [expr {$pin_x / double($dbu) + $side * 3.0}]
        set y [expr {$pin_y / double($dbu)}]
        set name [string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]
        set load [get_pins [string map {[ \\[ ] \\]} $inst_name/$pin_name]]
        insert_buffer -buffer_cell $::clock_buffer -load_pins $load \
            -location [list $x $y] -buffer_name clkbuf_$name -net_name clknet_$name
        puts "clock of $inst_name from [$feed getName] beside leaf $chosen"
    }
}

# Latest rising arrival at a pin in the slow scene, in ps.
proc late_arrival {iterm} {
    set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    tee -quiet -variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return -1e30
}

# Buffers of the tree below a net, through buffers only, that drive the clock pins of registers or clock gates.
proc buffer_tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach load [$current getITerms] {
                set inst [$load getInst]
                set master [$inst getMaster]
                if {![$load isInputSignal] || ![regexp {^BUF} [$master getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                lappend next $output
                foreach sink [$output getITerms] {
                    if {[[$sink getMTerm] getName] eq "CLK" && ![[[$sink getInst] getMaster] isBlock]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# REPORTS
# Utilization as the plan counts it: standard cells without taps and fill, over the core less the macros.
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set taps [expr {$taps + $area}]
        } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[$block getCoreArea] area]
    set core [expr {$core / double($dbu) / $dbu}]
    puts [format "utilization %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $cells / ($core - $macros)}] $cells $taps $macros $core]
}

proc report_clocks {name} {
    set text ""
    foreach scene {slow fast} {
        foreach command [list \
            [list report_clock_latency -scenes $scene -digits 1] \
            [list report_clock_skew -scenes $scene -digits 1] \
            [list report_clock_skew -hold -scenes $scene -digits 1]] {
            tee -variable output $command
            append text "$scene: $output"
        }
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"] {
            tee -variable output [list report_arrival -scene $scene -digits 1 $pin]
            append text "$scene [get_full_name $pin]: $output"
        }
    }
    write_report $name $text
}

proc write_report {name text} {
    set channel [open [file join $::out_dir $name.rpt] w]
    puts -nonewline $channel $text
    close $channel
}

proc report_stage {name} {
    set text ""
    foreach command {
        report_utilization
        report_cell_usage
        {report_worst_slack -max -digits 1}
        {report_tns -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
        {report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1}
        {report_checks -path_delay min -scenes fast -digits 1}
    } {
        tee -variable output $command
        append text $output
    }
    write_report $name $text
}

# PIN ROWS
# Spreads ports evenly over a stretch of one die edge, taking the layers in turn and each pin onto a track of its layer.
proc place_edge_pins {ports edge begin end layers} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $ports]
    if {$count == 0} {
        return
    }

    set tracks {}
    foreach layer $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {$edge in {bottom top}} {
            lappend tracks [$grid getGridX]
        } else {
            lappend tracks [$grid getGridY]
        }
    }

    set pitch [expr {($end - $begin) / double($count)}]
    set index 0
    foreach port $ports {
        set slot [expr {$index % [llength $layers]}]
        set layer [lindex $layers $slot]
        set along [expr {round(($begin + ($index + 0.5) * $pitch) * $dbu)}]
        set track [nearest_track [lindex $tracks $slot] $along]
        set position [expr {$track / double($dbu)}]
        switch $edge {
            bottom { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
            top    { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
            left   { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
            right  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc nearest_track {grid value} {
    set low 0
    set high [expr {[llength $grid] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $grid $middle] <= $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    if {abs([lindex $grid $high] - $value) < abs([lindex $grid $low] - $value)} {
        return [lindex $grid $high]
    }
    return [lindex $grid $low]
}

proc bus_bits {name} {
    lsort -dictionary [lmap port [get_ports -quiet $name\[*\]] { get_full_name $port }]
}

proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        if {$a ne ""} { lappend merged $a }
        if {$b ne ""} { lappend merged $b }
    }
    return $merged
}
