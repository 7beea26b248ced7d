set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 3_place

# Estimates from the extraction rules, which the trunk's wide wires need: by the layers' values alone the
# placement's estimate put the slices' clock pins about 90 ps earlier than extraction after routing did.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_clocks [detach_sram_clocks]

# CLOCK TRUNK
# The clock enters on the west edge of a die four slices wide. Left to the tree builder, every register was
# balanced against the far end of the die through 18 levels (run T15: 619 to 712 ps at SS, flat). The trunk is
# placed instead. A spine runs along the slices' north edge to the central channel, where it splits into two
# H-shaped branches, one along the north edge and one, down the channel, along the south edge. Their eight
# leaves stand above and below the four slices' centres, each the same distance from the port. The north leaves
# drive the slices' clock pins, and each leaf feeds a tap in the middle of its band, from which the tree builder
# builds the trees of the registers around it.
set trunk_master [[ord::get_db] findMaster [setting TRUNK_BUFFER BUFx16f_ASAP7_75t_SL]]
set tap_master [[ord::get_db] findMaster [setting TAP_BUFFER BUFx16f_ASAP7_75t_SL]]
set repeater_pitch [setting TRUNK_REPEATER_PITCH 250]

proc clock_cell {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set x [expr {round([snap $x $::site_width] * $::dbu)}]
    set y [expr {round([snap $y [expr {2 * $::row_height}]] * $::dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Buffers from a net whose driver stands at the first point to the second, one at the first point, which
# keeps a branch's wire off the net that feeds it, then one every repeater pitch, the last on the second
# point; returns the net that the last one drives.
proc trunk_run {net name from to master {count 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$count == 0} {
        set count [expr {int(ceil($length / $::repeater_pitch - 0.01))}]
    }
    for {set index 0} {$index <= $count} {incr index} {
        set share [expr {$count == 0 ? 1.0 : double($index) / $count}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        set inst [clock_cell ${name}_$index $master $x $y]
        [$inst findITerm A] connect $net
        set net [clock_net ${name}_net_$index]
        [$inst findITerm Y] connect $net
        lappend ::trunk_cells $inst
        lappend ::trunk_nets $net
    }
    return $net
}

set trunk_cells {}
set trunk_nets {}
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
        lassign [[$inst findITerm core_clk] getAvgXY] found x y
        lappend slice_pins [list [expr {$x / double($dbu)}] [$inst findITerm core_clk] $inst]
    }
}
set slice_pins [lsort -real -index 0 $slice_pins]
set slice_boxes [lmap entry $slice_pins { [lindex $entry 2] getBBox }]
set north_edge [expr {[[lindex $slice_boxes 0] yMax] / double($dbu)}]
set south_edge [expr {[[lindex $slice_boxes 0] yMin] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set columns [lmap entry $slice_pins { lindex $entry 0 }]
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
set halves [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]

# Trunk rows just outside the slices, and taps in the middle of each band.
set north_row [expr {$north_edge + [setting TRUNK_OFFSET 4.0]}]
set south_row [expr {$south_edge - [setting TRUNK_OFFSET 4.0]}]
set north_tap_row [expr {($north_edge + $die_height) / 2.0}]
set south_tap_row [expr {$south_edge / 2.0}]

# SPINE
set port_net [$block findNet core_clk]
set port_y [expr {[[lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0] yMin] / double($dbu)}]
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}
set spine [trunk_run $port_net clock_spine [list 2.0 $port_y] [list $centre $north_row] $trunk_master]

# NORTH AND SOUTH BRANCHES
# The central channel has no rows, so the drop to the south band is one buffer's wire.
set south_root [trunk_run $spine clock_south_drop [list $centre $north_row] [list $centre $south_row] $trunk_master 1]
set leaves {}
foreach {side root row} [list north $spine $north_row south $south_root $south_row] {
    foreach half $halves half_name {west east} {
        set branch [trunk_run $root clock_${side}_$half_name [list $centre $row] [list $half $row] $trunk_master]
        foreach column $columns {
            if {($column < $centre) == ($half < $centre)} {
                set index [lsearch -exact $columns $column]
                dict set leaves $side $index [trunk_run $branch clock_${side}_leaf$index [list $half $row] \
                    [list $column $row] $trunk_master]
            }
        }
    }
}

# TAPS
# The slices' clock pins hang from the north leaves, and the bands' registers from a tap buffer in the middle
# of their band, above or below their slice.
set taps {}
foreach entry $slice_pins {
    set index [lsearch -exact $slice_pins $entry]
    [lindex $entry 1] connect [dict get $leaves north $index]
}
foreach side {north south} row [list $north_tap_row $south_tap_row] {
    foreach column $columns {
        set index [lsearch -exact $columns $column]
        set tap [clock_cell clock_${side}_tap$index $tap_master $column $row]
        [$tap findITerm A] connect [dict get $leaves $side $index]
        set net [clock_net clock_${side}_tap${index}_net]
        [$tap findITerm Y] connect $net
        lappend trunk_cells $tap
        dict set taps $side$index $net
    }
}

# Each register and clock gate joins the tap of its band above or below the slice that it stands nearest to.
set boundaries [list [lindex $halves 0] $centre [lindex $halves 1]]

proc region_of {x y} {
    set index 0
    foreach boundary $::boundaries {
        if {$x > $boundary} {
            incr index
        }
    }
    return [expr {$y > ($::north_edge + $::south_edge) / 2.0 ? "north" : "south"}]$index
}

set members {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set region [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $iterm connect [dict get $taps $region]
    dict incr members $region
}
dict for {tap count} $members {
    puts "clock tap $tap: $count clock pins"
}

# Wide wires on M6 and M7 take the trunk's wire delay down to a few ps a stage, so that its stages can stand
# 300 um apart. At 0.288 um the slices' clock pins were reached in 232 ps by the placement's estimate, against
# 376 ps on plain wires with the same buffers.
set trunk_width [setting TRUNK_WIDTH 0.288]
create_ndr -name clock_trunk -width [list M6:M7 $trunk_width] -spacing [list M6:M7 $trunk_width]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]

global_connect
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# TREES BELOW THE TAPS
# The leaves aim at 60 ps of slew, the sign-off limit at the typical corner. The nets behind the clock gates
# get their trees first, so that the taps' trees see the time behind each gate and balance it against the
# registers that hang from the taps directly; built in one call, the gated registers stood up to 150 ps late.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_options [list -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew [setting CTS_MAX_SKEW 30] -max_slew [setting CTS_MAX_SLEW 60] -apply_ndr root_only]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set tap_nets [lmap net [dict values $taps] { $net getName }]
clock_tree_synthesis -clk_nets [concat $tap_nets reg_clk] {*}$tree_options

attach_sram_clocks $sram_clocks
detailed_placement

# TIMING AGAINST THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TAP BALANCE
# The slices' registers stand their mean internal path (220 ps at SS) behind their clock pins. Every tap, the
# slices' pins among them, gets buffers ahead of it until the mean arrival of its registers is within 5 ps of
# the latest tap's. The taps' trees differ in depth with the clock gates below them, and the south band's taps
# sit one drop further down the trunk.
proc tap_arrivals {} {
    set totals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set region [region_of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        dict lappend totals $region $arrival
    }
    set means {}
    dict for {region values} $totals {
        dict set means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach entry $::slice_pins {
        set inst [lindex $entry 2]
        set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
        dict set means slice[lsearch -exact $::slice_pins $entry] [expr {$arrival + $::slice_lead}]
    }
    return $means
}

# A buffer between a tap's input and the net that feeds it, beside the tap.
proc delay_tap {iterm name} {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set inst [clock_cell $name $::delay_master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    [$inst findITerm A] connect $net
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    set delayed [clock_net ${name}_net]
    [$inst findITerm Y] connect $delayed
    $iterm connect $delayed
    [$iterm getInst] setDoNotTouch $held
    lappend ::trunk_cells $inst
    return $inst
}

proc tap_input {tap} {
    if {[regexp {^slice([0-9])$} $tap -> index]} {
        return [[lindex $::slice_pins $index 2] findITerm core_clk]
    }
    regexp {^([a-z]+)([0-9])$} $tap -> side index
    return [[$::block findInst clock_${side}_tap$index] findITerm A]
}

set slice_lead [setting SLICE_CLOCK_LEAD 220]
set delay_master [[ord::get_db] findMaster [setting TAP_DELAY_BUFFER BUFx12f_ASAP7_75t_SL]]
set means [tap_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "tap balance: target %.1f ps" $target]
dict for {tap mean} $means {
    puts [format "  tap %-7s mean register arrival %.1f ps before balance" $tap $mean]
}
dict for {tap mean} $means {
    set added 0
    while {$mean < $target - 5.0 && $added < 12} {
        incr added
        set inst [delay_tap [tap_input $tap] clock_${tap}_delay$added]
        estimate_parasitics -placement
        set mean [dict get [tap_arrivals] $tap]
    }
    puts [format "  tap %-7s mean register arrival %.1f ps, %d delay buffers" $tap $mean $added]
}

global_connect
foreach inst $trunk_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement
estimate_parasitics -placement

report_clocks 4_cts.clock

# REPAIR
# The slice's small hold margin, because hold across the slice boundary reads a few ps worse in flat timing.
# The scan controls are held constant in both modes, so repair passes their trees by unless told, while
# sign-off still checks their slew. Repaired here, ahead of timing repair: a slew repair after the route's
# timing repair, with the case analysis lifted, rebuffered 4,224 nets of the stream buses with small cells and
# left the routed WNS at -391 ps. The slew margin is there because sign-off read the scan enable at the table's
# row gates 1 ps over its limit after a repair without one.
repair_design -case_ports -slew_margin 10

# The scan controls' trees are held from here on. Their nets are timed in neither mode, so the timing repairs
# below saw nothing against taking their buffers down in size: on run T16 they left 90 of the scan-enable tree's
# buffers as HB1xp67 delay cells, and sign-off read 0.563 ns of slew against 0.32 ns on 149 pins.
proc scan_control_tree {port} {
    set cells {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}
foreach port {scan_en scan_mode} {
    set held [scan_control_tree $port]
    foreach inst $held {
        set_dont_touch [get_cells [$inst getName]]
    }
    puts "scan control $port: [llength $held] tree cells held"
}

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
