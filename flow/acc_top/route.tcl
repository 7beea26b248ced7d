set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
read_stage 4_cts

# Estimates on the global routes come from the extraction rules, as in the tree stage. By the layers' values
# alone the trunk's wide wires read about 330 ps slower on run T16's tree (a band tap at 771 ps against 352 ps
# with the rules and 385 ps extracted after routing), and the skew that this made up sent the repairs on the
# global routes after hold misses that were not there: 21,189 hold buffers, some on paths that then missed setup
# at sign-off (a reload gather path with 65 ps of them and 93 ps of hold slack left at the fast corner).
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# GLOBAL ROUTE
# ALLOW_CONGESTION=1 goes on to detailed routing despite overflow, to count what it leaves.
set congestion [expr {[setting ALLOW_CONGESTION 0] ? "-allow_congestion" : ""}]
global_route -congestion_report_file [file join $out_dir 5_route.congestion.rpt] {*}$congestion

estimate_parasitics -global_routing
global_route -start_incremental

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic, and the flops at the NPU and AXI pins
# drive their outputs directly. Each output's buffer is held by dont_touch, so that no routed repair takes it
# out again. The inputs' buffers are left free: held, a BUFx2 on an input with far loads reached 3 ns of slew.
proc hold_output_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}

buffer_inputs

# REPAIR
# ROUTE_REPAIR=0 leaves timing as the tree stage left it. Electrical repair is left to the tree stage: on the
# global routes it rebuffered 34,000 nets of the stream buses with chains of small buffers (40,373 inserted).
# Late nets that cross the die get wider wires and spacing on the upper layers, where tracks are left.
set_opt_config -wide_late_nets [setting WIDE_LATE_NETS 2]
if {[setting ROUTE_REPAIR 1]} {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
}
buffer_inputs

# The scan controls' port buffers drive trees that reach across the die, so they take a strong cell.
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach port {scan_en scan_mode} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match port_buffer* [[$iterm getInst] getName]]} {
            [$iterm getInst] swapMaster $strong_buffer
        }
    }
}

# The outputs' buffers go in after the repairs on the global routes, and the routed repairs take their
# delay into account.
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
hold_output_buffers

detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [file join $out_dir 5_route.drc.rpt]

# ROUTED ECO
# Timed on extracted wires, the tree clocks the top's registers some 80 ps after the slices' own registers, and
# the stream paths miss by up to 131 ps. The tree is evened out on its routed wires first (WNS -109 ps, hold
# -10 ps), and then timing is repaired in routed rounds, each routed and extracted again and kept only if it
# gains (WNS -83 ps, hold met).
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
repair_clock_tree -rounds 2 -extract_args [list -ext_model_file $rules]

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period (35.45 ps) of the mean clock arrival of
# all of them, at every corner. On run T19's routed tree, at SS, the AXI4 read and write data registers on the
# north taps' leaves came 20 to 40 ps before that mean (4,884 registers, mean 605.5 ps by this stage's
# extraction, 213 over), and two gated reload groups 31 to 35 ps after it, so both ends missed. Each leaf net
# whose port registers stand on average more than PORT_EARLY ps before the mean gets a delay buffer ahead of
# them (two beyond twice that), which moves them towards the mean and the mean a little towards the late end.
# The buffers are held, so that no repair sizes or removes them; the routed repair below then mends hold and
# setup around them. Trial T23 (PORT_EARLY=20) put 28 buffers ahead of 538 registers: sign-off's port-register
# skew at SS fell from 39.2 to 37.2 ps (95 registers over instead of 223), with the late gated reload groups
# still over, while its setup fell from -35.8 to -39.2 ps and hold at FF from -0.07 to -3.2 ps. With the step
# for the late end below and the gather registers' hold margin (trial T28, PORT_EARLY=20 and PORT_LATE=20 from
# T19's tree), this stage reads no port register over 35.45 ps (worst +30.8 ps), and sign-off's hold passes at
# FF with setup at SS -37.0 ps (T19: -35.8 ps), so both steps are on by default; 0 turns either off.
proc escaped_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc port_register_clock_pins {clock_name} {
    set registers {}
    foreach port [get_ports -filter "direction == input"] {
        if {[regexp {clk$|rst_n$|^scan_en$|^scan_mode$} [get_full_name $port]]} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    set pins {}
    foreach name [dict keys $registers] {
        set clock_pin [get_pins -quiet [escaped_name $name]/CLK]
        if {![llength $clock_pin]} {
            continue
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock_name} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Mean arrival and the arrivals by clock net, at the slow corner
proc port_register_arrivals {pins} {
    set sum 0.0
    set by_net {}
    set worst {0.0 ""}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
    set mean [expr {$sum / [llength $pins]}]
    set over 0
    foreach pin $pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($offset) > 35.45} {
            incr over
        }
        if {abs($offset) > abs([lindex $worst 0])} {
            set worst [list $offset [get_full_name $pin]]
        }
    }
    puts [format "Port registers of core_clk at SS: %d, mean %.1f ps, worst %+.1f ps at %s, %d over 35.45 ps" \
        [llength $pins] $mean {*}$worst $over]
    return [list $mean $by_net]
}

proc delay_early_port_registers {early cell} {
    set_mode func
    set pins [port_register_clock_pins core_clk]
    if {![llength $pins]} {
        error "no port register of core_clk found"
    }
    lassign [port_register_arrivals $pins] mean by_net
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    set moved 0
    global_route -start_incremental
    dict for {net members} $by_net {
        set sum 0.0
        set x 0.0
        set y 0.0
        set loads {}
        foreach member $members {
            lassign $member pin arrival
            set sum [expr {$sum + $arrival}]
            lappend loads $pin
            set iterm [$block findITerm [get_full_name $pin]]
            lassign [$iterm getAvgXY] found px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set offset [expr {$sum / [llength $members] - $mean}]
        if {$offset >= -$early} {
            continue
        }
        set stages [expr {$offset < -2 * $early ? 2 : 1}]
        set location [list [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name port_delay -net_name port_delay_net]
        incr added
        # The second stage goes in behind the first before either is held, since no buffer can be inserted
        # after a held driver.
        if {$stages == 2} {
            set out_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            set second [insert_buffer -buffer_cell $cell -net $out_net -location $location \
                -buffer_name port_delay -net_name port_delay_net]
            set_dont_touch $second
            incr added
        }
        set_dont_touch $buffer
        incr moved [llength $loads]
        puts [format "  %s: %d port registers at %+.1f ps, %d delay stage(s)" $net [llength $loads] $offset $stages]
    }
    foreach inst [$block getInsts] {
        if {[string match port_delay* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getNet] setSigType CLOCK
                }
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    puts "Port registers: $added delay buffers ahead of $moved registers"
    return $added
}

# The late end is gated port registers, the reload groups and the spill slots, whose clock gates hang one buffer
# too deep for the time behind them (on T19 two reload groups 31 to 35 ps after the mean by this stage's
# extraction, 37 to 39 ps by sign-off's). For each clock gate whose port registers stand on average more than
# PORT_LATE ps after the mean, and none of them before it, the gate's clock pin moves from its buffer's output
# to that buffer's input, one stage nearer the tap. Only clock gates move; no clock cell is added or removed.
proc gate_of_leaf {net} {
    # Walks up from a leaf net through buffers to the clock gate that drives the tree, if any.
    set steps 0
    while {$net ne "NULL" && $steps < 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} $master] || [string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        incr steps
    }
    return ""
}

proc advance_late_port_gates {late} {
    set_mode func
    set pins [port_register_clock_pins core_clk]
    if {![llength $pins]} {
        error "no port register of core_clk found"
    }
    lassign [port_register_arrivals $pins] mean by_net
    set block [ord::get_db_block]
    # Offsets from the mean of the port registers below each clock gate.
    set offsets {}
    dict for {net members} $by_net {
        set gate [gate_of_leaf [$block findNet $net]]
        if {$gate eq ""} {
            continue
        }
        foreach member $members {
            lassign $member pin arrival
            dict lappend offsets [$gate getName] [expr {$arrival - $mean}]
        }
    }
    set moved 0
    global_route -start_incremental
    dict for {name values} $offsets {
        set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        if {$offset <= $late || $low <= 0.0} {
            continue
        }
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        set clock_net [$clock_pin getNet]
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            puts [format "  %s: %d port registers at %+.1f ps, no buffer ahead of it" $name [llength $values] $offset]
            continue
        }
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
        puts [format "  %s: %d port registers at %+.1f ps (earliest %+.1f), clock from %s to %s" $name \
            [llength $values] $offset $low [$clock_net getName] [$upper getName]]
    }
    global_route -end_incremental
    puts "Port registers: $moved clock gates moved one stage up"
    return $moved
}

if {[setting PORT_EARLY 20] > 0 || [setting PORT_LATE 20] > 0} {
    set changed 0
    if {[setting PORT_EARLY 20] > 0} {
        incr changed [delay_early_port_registers [setting PORT_EARLY 20] $clock_buffer]
    }
    if {[setting PORT_LATE 20] > 0} {
        incr changed [advance_late_port_gates [setting PORT_LATE 20]]
    }
    if {$changed > 0} {
        detailed_route -output_drc [file join $out_dir 5_route.drc.rpt]
        extract_parasitics -for_timing -ext_model_file $rules
        port_register_arrivals [port_register_clock_pins core_clk]
    }
}

# Sign-off read hold on the spill inputs at the fast corner 19 ps worse than this stage did on the layout of
# run T12, where their capture flops sit at the end of the die's longest clock branches. For the routed repair
# their minimum input delay is taken 20 ps lower, so that only these paths get the extra margin. The request
# inputs read some 25 ps worse at sign-off than here (run T30, and trial T33 with 20 ps), so they take 35 ps.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports -filter "direction == input" npu_spill_*]
set_input_delay {*}[at_mean_arrival core_clk] -min -35 [get_ports -filter "direction == input" npu_req_*]
# Sign-off read hold on the scan inputs 9 ps short at the fast corner on run T16 (scan_in[8] to the write
# engine's staging register), where this stage had met it, in both modes. Chains 0 to 34 shift on core_clk and
# take the same extra margin; chain 35 shifts on reg_clk and keeps its own constraint.
set core_scan_in {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
}
foreach mode {shift func} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival core_clk] -min -20 $core_scan_in
}
# Sign-off read hold from the slices' reload data into the gather registers 27 ps worse than this stage on run
# T19 (u_slice2/rl_data[633], -0.07 ps against +26.9 ps), all of it in the clock arrivals over the trunk. With
# SLICE_HOLD_MARGIN (default 20 ps), those capture registers take that much more hold uncertainty in the routed
# repair; on trial T27 sign-off read no hold miss there (0 turns it off).
if {[setting SLICE_HOLD_MARGIN 20] > 0} {
    set_mode func
    set gather_clocks [get_pins -quiet u_reload_side.u_reload_port.g_gathered*captured*/CLK]
    if {![llength $gather_clocks]} {
        error "no gather register found for SLICE_HOLD_MARGIN"
    }
    set_clock_uncertainty -hold [expr {8 + [setting SLICE_HOLD_MARGIN 20]}] $gather_clocks
    puts "gather registers: [llength $gather_clocks] clock pins with [setting SLICE_HOLD_MARGIN 20] ps more hold margin"
}
# The scan controls are held constant in both modes, so their nets are repaired for slew only when asked.
# Six rounds: on run T18's tree, three left WNS at -47.5 ps and TNS at -2.25 ns, and six, whose last rounds
# take up the ends within reach, -41.8 ps and -1.44 ns (trial T18b).
# ECO_ALL_GAINS=1 lets the rounds route for any gain and, at the end of a narrow miss, shorten late nets that go
# round and move the clocks of late registers. On trial T27 it took the routed WNS from -28.0 to -24.2 ps and
# sign-off's setup from -37.0 to -32.8 ps, but a moved clock left hold at FF 8.7 ps short on npu_reload_ready at
# sign-off, where this stage had met it, so it stays off by default.
set routed_options {}
if {[setting ECO_ALL_GAINS 0]} {
    lappend routed_options -all_gains
}
repair_routed_timing -rounds [setting ECO_ROUNDS 6] -setup_margin [setting ROUTED_SETUP_MARGIN 0] -hold_margin 3 \
    -extract_args [list -ext_model_file $rules] -design_args {-case_ports -slew_margin 10} {*}$routed_options

filler_placement $filler_masters
global_connect
check_placement

write_stage 5_route

# ROUTED TIMING
# Reported against the constraints as written, without the repairs' margins.
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clocks 5_route.clock
set_mode func
port_register_arrivals [port_register_clock_pins core_clk]
report_stage 5_route
