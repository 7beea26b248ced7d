set level acc_top
source [file join [file dirname [info script]] .. flow common.tcl]

# The routed base, timed with the revision's constraints, which make passes as SDC and SHIFT_SDC.
set ::clock_tree_built 1
read_stage 6_final

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set rules $platform_dir/rcx_patterns.rules

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# FROZEN CELLS
# Clock buffers and clock gates are the drivers of the clock nets. They, the slices and the SRAMs take
# dont_touch, so that no repair adds, removes, resizes or moves them.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [escaped [$net getName]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set clock_cells [$inst getName] 1
    }
}
foreach name [dict keys $clock_cells] {
    [$block findInst $name] setDoNotTouch 1
}
puts "frozen: [dict size $clock_cells] clock cells, slices and SRAMs"

# The base's cells as they stand, by name, master and place.
set base_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# Unchanged nets keep their extracted parasitics, and nets that the edits change are estimated from placement.
# Estimates from global routes would flag tens of thousands of the base's nets, which its routed repair closed.
estimate_parasitics -placement
extract_parasitics -for_timing -ext_model_file $rules

remove_fillers
global_route -start_incremental

# AXI4 PORT LOGIC
# Each port's logic is found through its repeaters: the register or gate that drives an output, or the loads of
# an input.
proc port_logic {bterm} {
    set net [$bterm getNet]
    set found {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {![is_repeater $driver]} {
                lappend found $driver
                break
            }
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        return $found
    }
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_repeater $inst]} {
                    lappend found $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc mean_height {insts} {
    if {![llength $insts]} {
        return 0.0
    }
    set sum 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum [expr {$sum + $y}]
    }
    expr {$sum / [llength $insts] / $::dbu}
}

set axi_ports [lsort -dictionary [lmap port [get_ports axi_*] { get_full_name $port }]]
set control {}
set data {}
foreach name $axi_ports {
    set entry [list $name [mean_height [port_logic [$block findBTerm $name]]]]
    if {[regexp {^axi_(wdata|rdata)\[} $name]} {
        lappend data $entry
    } else {
        lappend control $entry
    }
}
puts "AXI4 ports: [llength $control] of address, response and handshake, [llength $data] of data"

# EAST EDGE
# The pins take the east edge beside the north band, where the AXI4 engines stand. Address, response and
# handshake pins come first from the north-east corner down, nearest the engines' port registers, and the data
# pins follow. Within each group the pins keep the heights of their logic in order, so that the wires run east
# without crossing.
set slice_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acc_slice"} {
        set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
}
set edge_begin [expr {[microns $slice_top] + 2.0}]
set edge_end [expr {[microns [$die yMax]] - 2 * $row_height - 2.0}]

set from_north [concat \
    [lmap entry [lsort -real -decreasing -index 1 $control] { lindex $entry 0 }] \
    [lmap entry [lsort -real -decreasing -index 1 $data] { lindex $entry 0 }]]
place_edge_pins [lreverse $from_north] right $edge_begin $edge_end {M4 M6}

# PORT BUFFERS
# Every port keeps a buffer of its own, which moves to the new pin. The repeaters between that buffer and the port's
# logic served the old pin on the north edge and are taken out, so that the new wires are buffered afresh below.
set buffer_x [expr {[microns [$die xMax]] - 4.0}]
set moved {}
set stale {}
foreach name $axi_ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set location [list [expr {round($buffer_x * $dbu)}] [expr {round([snap $pin_y $row_height] * $dbu)}]]

    # A port without a buffer of its own gets one.
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [escaped [$net getName]]] \
            -buffer_name port_buffer -net_name port_net
        set net [$bterm getNet]
        puts "buffer on port $name"
    }

    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set chain_net NULL
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set chain_net [$iterm getNet]
            }
        }
        while {$chain_net ne "NULL" && [llength [$chain_net getITerms]] == 2 && [llength [$chain_net getBTerms]] == 0} {
            set driver ""
            foreach iterm [$chain_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![is_buffer $driver] || [$driver isDoNotTouch]} {
                break
            }
            lappend stale [$driver getName]
            set chain_net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set chain_net [$iterm getNet]
                }
            }
        }
    } else {
        set buffer [[lindex [$net getITerms] 0] getInst]

        # The input's buffer now drives a long wire, so it takes the drive of the port's own driver.
        $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        set nets [list [[$buffer findITerm Y] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach current $nets {
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
                        lappend stale [$inst getName]
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    $buffer setLocation {*}$location
    dict set moved [$buffer getName] 1
}
puts "AXI4 port buffers moved: [dict size $moved], repeaters taken out: [llength $stale]"

# An empty list would take out every buffer of the design.
if {[llength $stale]} {
    remove_buffers [lmap name $stale { get_cells [string map {[ \\[ ] \\]} $name] }]
}

# The resizer keeps a buffer that feeds a port buffer. Such a buffer is taken out here: its loads join its input
# net.
set kept 0
set touched {}
foreach name $stale {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        error "repeater $name drives a port"
    }
    lappend touched $input
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr kept
}
puts "repeaters that fed port buffers, taken out: $kept"

# The wires of nets whose pins moved or changed are taken out, so that the router lays them anew.
foreach name [dict keys $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
set rewired 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "nets to route anew: $rewired"

# REPEATERS
# Each changed net is buffered afresh along the way between its logic and its pin, with a strong repeater every
# 120 um. Repeaters go in from the far end of the chain, each in front of the last. A weak inverter or buffer that
# drives an output's chain takes the x4 size. The nets are routed on M4 and M5 and keep off M6 and M7, where the
# clock tree runs: on M5 to M7 their coupling moved clock arrivals in the north-east corner by up to 13.4 ps.
set repeater_cell [setting ECO_REPEATER BUFx12f_ASAP7_75t_SL]
set spacing [setting ECO_REPEATER_SPACING 120.0]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set repeaters {}
foreach name $axi_ports {
    set bterm [$block findBTerm $name]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set loads [list [$buffer findITerm A]]
        set far {}
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend far [$iterm getInst]
            }
        }
        set from [location $buffer]
        set to [centre $far]
        foreach driver $far {
            set master [[$driver getMaster] getName]
            if {![$driver isDoNotTouch] && [regexp {^(INV|BUF)x[12]_(ASAP7_75t_\w+)$} $master -> kind flavour]} {
                $driver swapMaster [[ord::get_db] findMaster ${kind}x4_$flavour]
            }
        }
    } else {
        set loads {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set from [centre [lmap iterm $loads { $iterm getInst }]]
        set to [location $buffer]
    }
    lassign $from from_x from_y
    lassign $to to_x to_y
    set count [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $spacing)}]
    set pins [lmap iterm $loads { get_pins [escaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]

    # An output's buffer is held by dont_touch, which also bars a repeater in front of it.
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {($step - 0.5) / $count}]
        set position [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
        set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location $position \
            -buffer_name eco_repeater -net_name eco_net]
        set repeater_name [get_full_name $repeater]
        lappend repeaters $repeater_name
        set pins [get_pins [escaped $repeater_name]/A]
    }
    $buffer setDoNotTouch $held
}
puts "repeaters on the AXI4 nets: [llength $repeaters]"

set fast_nets {}
foreach name $repeaters {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set fast_nets [[$iterm getNet] getName] 1
        }
    }
}
set_net_routing -layers M4-M5 [get_nets [lmap net [dict keys $fast_nets] { escaped $net }]]

# REPAIR
# The repairs run on the routed wires. Cell moves, rebuilt logic and the last steps of setup repair would touch
# registers, logic and the clock tree, so they are left out. The die is mostly empty, so area is cheap against
# time. Every port keeps its buffer for sign-off.
set_opt_config -keep_port_buffers 1
set_opt_config -area_per_period [setting AREA_PER_PERIOD 20]

# NPU PORT PATHS
# The NPU budgets of the revision take 70 ps from every NPU port path, and many of these paths carry hold cells
# that the base laid in against the fast corner. Where an endpoint's hold slack at the fast corner, in either
# mode, covers their delay there, hold cells on its path are taken out, the slowest first, or else made smaller,
# until its setup miss at the slow corner is made up. Only endpoints that close so are taken, those that need the
# fewest cells first, up to NPU_HOLD_CELLS cells. On T15's NPU paths a hold cell's delay at the fast corner was
# 0.33 to 0.41 of its delay at the slow one (62 cells), so 0.45 is taken, and the routed hold repair below mends
# what that misjudges.
proc endpoint_slacks {side scenes} {
    set slacks {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 500 \
            -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    return $slacks
}

set hold_slacks [endpoint_slacks min {fast shift_fast}]
set plans {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![string match npu_* $start] && ![string match npu_* $end]} {
        continue
    }
    set miss [expr {-[get_property $path slack]}]
    set room [expr {([dict exists $hold_slacks $end] ? [dict get $hold_slacks $end] : 0.0) - [setting HOLD_MARGIN 3]}]

    # Hold cells of one load on the path, with their delay at the slow corner
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && [llength $cell] && [get_full_name $cell] eq [lindex $previous 0]} {
            set inst [$block findInst [get_full_name $cell]]
            if {[regexp {^HB} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
                lappend cells [list [get_full_name $cell] [expr {$arrival - [lindex $previous 1]}] \
                    [[$inst getMaster] getName]]
            }
        }
        set previous [list [expr {[llength $cell] ? [get_full_name $cell] : ""}] $arrival]
    }

    # A hold cell that cannot go for hold takes the smallest size, which keeps up to 42 ps at the slow corner.
    set chosen {}
    set gained 0.0
    foreach entry [lsort -real -decreasing -index 1 $cells] {
        lassign $entry name delay master
        if {$gained >= $miss} {
            break
        }
        if {0.45 * ($gained + $delay) <= $room} {
            lappend chosen [list $name remove]
            set gained [expr {$gained + $delay}]
            continue
        }
        set smaller [regsub {^HB\d+xp67} $master HB1xp67]
        set gain [expr {$delay - 42.0}]
        if {$smaller ne $master && $gain > 0 && 0.45 * ($gained + $gain) <= $room} {
            lappend chosen [list $name $smaller]
            set gained [expr {$gained + $gain}]
        }
    }
    if {$gained >= $miss && [llength $chosen]} {
        lappend plans [list [llength $chosen] $miss $chosen]
    }
}

set hold_cells {}
foreach plan [lsort -integer -index 0 $plans] {
    lassign $plan count miss chosen
    if {[dict size $hold_cells] + $count > [setting NPU_HOLD_CELLS 2800]} {
        break
    }
    foreach entry $chosen {
        lassign $entry name change
        if {![dict exists $hold_cells $name] || $change eq "remove"} {
            dict set hold_cells $name $change
        }
    }
}
set taken_out {}
set made_smaller 0
dict for {name change} $hold_cells {
    if {$change eq "remove"} {
        lappend taken_out $name
    } else {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $change]
        incr made_smaller
    }
}
puts "NPU port paths: [llength $plans] can close by their hold cells, [llength $taken_out] hold cells taken out and\
    $made_smaller made smaller"
if {[llength $taken_out]} {
    remove_buffers [lmap name $taken_out { get_cells [escaped $name] }]
}

# PLACEMENT
# Only new, resized and moved cells are legalized: every other cell is locked where the base had it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name] || [dict exists $moved $name]} {
        continue
    }
    if {[dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc [file join $out_dir 6_final.drc.rpt]

# ROUTED REPAIR
# Rounds of repair on extracted wires, each routed and extracted again, kept only if they gain. The repeaters
# above keep the new wires within their limits, and the routed repair of limits is left out, because it also
# buffered the base's own nets over the slices: a repeater on the reload gather cost it 57 ps.
extract_parasitics -for_timing -ext_model_file $rules
repair_routed_timing -rounds [setting ECO_ROUNDS 4] -hold_margin 3 -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_cell_moves -skip_last_gasp -skip_remap} -skip_design

filler_placement $filler_masters
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 6_final
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $out_dir 6_final.v]

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $rules
foreach corner {slow typical fast} {
    write_spef [file join $out_dir 6_final.$corner.spef]
}
extract_parasitics -for_timing -ext_model_file $rules
report_clocks 6_final.clock
report_stage 6_final
