set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

# CLOSURE ECO
# Sign-off extracts the routed top again with the kit's rules, which read the trunk's wide clock wires at the
# rules' one width, so its clock arrivals differ from this flow's by up to 80 ps at SS, and the port budgets'
# reference registers with them. On trial T33 the route stage met setup and hold (+0.4 ps, +6.7 ps) where
# sign-off read -20.1 ps at SS and -4.6 ps at FF. This stage times the routed database on sign-off's own
# extraction (SIGNOFF_SPEF, one file for every corner, as sign-off extracts once; the Makefile's sign-off
# parasitics step writes it), repairs the ends that miss with small margins, and routes the changed nets again.
# Each later round times the changed nets on this flow's extraction and every other net on sign-off's.
#
# The stage runs twice. The first pass (5_3_closure) reads the routed layout and sign-off's extraction of it
# (5_2_parasitics); sign-off then extracts the first pass's layout (5_4_parasitics), and the second pass
# (5_5_closure) repairs what that extraction shows. The nets that a pass changes are timed on this flow's
# extraction, which reads some long rerouted wires faster than sign-off does: on T36 (one pass) the path from
# u_dispatch.sp_data[358] into u_slice0 read +6.6 ps in the pass's timing and -19.5 ps at sign-off, 16.6 ps of
# it on one rerouted net (net11380) and 6 ps on the capture clock's rerouted branch. On trial C11, a second pass
# on T36, sign-off's setup at SS went from -19.5 ps on 20 endpoints to -3.7 ps on 4.
set ::clock_tree_built 1
set stage [setting CLOSURE_STAGE 5_3_closure]
read_db [setting IN [file join $out_dir 5_route.odb]]
set_layers

set spef [setting SIGNOFF_SPEF [file join $out_dir [setting CLOSURE_PARASITICS 5_2_parasitics] parasitics SS.spef]]
if {![file exists $spef]} {
    error "no file of sign-off's parasitics at $spef"
}

# CELLS WHOSE FAST VIEW HAS ARCS THAT THE SLOW VIEW LACKS
# This session links each cell to its slow library, and a corner's library adds no arc that the link library lacks.
# At FF the kit's RVT XOR2, XNOR2 and HAxp5 cells have an unconditional arc beside the conditional ones, and at SS
# they do not; sign-off times FF in a session of its own and reads that arc, which is the fastest at FF. On T34 an
# RVT XNOR2x2 on the path from npu_reload_ready read 27.3 ps here and 21.5 ps at sign-off, and with it the path's
# hold at FF -19.8 ps here and -26.0 ps there. These cells, 134 on T34, become the LVT cells of the same size and
# pins, whose views at SS and FF have the same arcs, so that the wires stay, and repairs here use them no more.
set one_sided_masters {XOR2x1 XOR2x2 XOR2xp5 XNOR2x1 XNOR2x2 XNOR2xp5 HAxp5}
set_dont_use [lmap name $one_sided_masters { string cat $name _ASAP7_75t_R }]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && $base in $one_sided_masters} {
        set other [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$other eq "NULL" || ![$inst swapMaster $other]} {
            error "$master of [$inst getName] could not become ${base}_ASAP7_75t_L"
        }
        incr swapped
    }
}
puts "cells with arcs only at FF: $swapped swapped for their LVT cells"

# The port budgets take their reference registers from the clock arrivals when the constraints are read, so the
# constraints are read once the parasitics stand, and the parasitics again after them, since the constraints set
# the port loads. Nets that a repair changes are estimated from the placement until they are routed.
proc time_with {files} {
    estimate_parasitics -placement
    foreach file $files {
        if {$file eq "extraction"} {
            extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
        } else {
            read_spef $file
        }
    }
    read_constraints
    foreach file $files {
        if {$file ne "extraction"} {
            read_spef $file
        }
    }
    align_port_budgets
}

# PORT BUDGETS AT EACH CORNER
# Sign-off times one corner a session, so the constraints count its port budgets from the register nearest the mean
# clock arrival at that corner alone; read here with both corners loaded, they count from the one register nearest
# the mean at both. So the budgets are set again, against the same register, moved by the difference: the late ones
# (setup, timed at SS) by the slow corner's, the early ones (hold, timed at FF) by the fast corner's. On T34's final
# layout the registers chosen here and by sign-off at FF stood 0.3 ps apart; the closure's clock changes may part
# them further. Ports with delays on two clocks (scan_en in shift) keep theirs.

# {early late} arrival of CLOCK's rising edge at PIN in SCENE, or "" where it has none.
proc clock_arrivals {pin clock scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

# {pin early late}: the register of CLOCK whose mid-point of early and late arrival is nearest the mean of its
# registers' in SCENE alone, as sign-off finds it (macros and clock gates are no registers of the tree).
proc scene_reference {clock scene} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set arrivals [clock_arrivals $pin $clock $scene]
        if {$arrivals ne ""} {
            lappend times [list [get_full_name $pin] [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}] \
                               {*}$arrivals]
        }
    }
    if {![llength $times]} {
        error "no register of $clock has an arrival in scene $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
    set ranked [lmap entry $times { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name middle early late
    return [list $name $early $late]
}

proc align_port_budgets {} {
    set scenes {func {slow fast}}
    if {[info exists ::shift_scenes]} {
        lappend scenes shift $::shift_scenes
    }
    set sdc [file join $::out_dir $::stage.budgets.sdc]
    foreach {mode pair} $scenes {
        lassign $pair slow fast
        set_mode $mode
        write_sdc $sdc
        set handle [open $sdc]
        set lines [split [read $handle] \n]
        close $handle
        file delete $sdc
        set budgets {}
        set clocks_of {}
        foreach line $lines {
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                      $line -> kind value clock side reference port]} {
                if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
                    error "unparsed port budget in $mode: $line"
                }
                if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.+)\}\]$} $line -> kind clock port]} {
                    dict set clocks_of $kind,$port $clock 1
                }
                continue
            }
            dict set clocks_of $kind,$port $clock 1
            lappend budgets [list $kind $value $clock $side $reference $port]
        }
        set shifts {}
        foreach budget $budgets {
            lassign $budget kind value clock side reference port
            if {[dict exists $shifts $clock,$reference]} {
                continue
            }
            # A budget counts from its reference's late arrival in setup and from its early one in hold.
            set pin [get_pins $reference]
            lassign [scene_reference $clock $slow] slow_name - late
            lassign [scene_reference $clock $fast] fast_name early -
            set own_slow [clock_arrivals $pin $clock $slow]
            set own_fast [clock_arrivals $pin $clock $fast]
            if {$own_slow eq "" || $own_fast eq ""} {
                error "the port budgets' reference $reference has no arrival of $clock"
            }
            set max_shift [expr {$late - [lindex $own_slow 1]}]
            set min_shift [expr {$early - [lindex $own_fast 0]}]
            dict set shifts $clock,$reference [list $max_shift $min_shift]
            puts [format "port budgets of %s in %s: %s here; %s (%+.2f ps) at %s, %s (%+.2f ps) at %s" $clock $mode \
                      $reference $slow_name $max_shift $slow $fast_name $min_shift $fast]
        }
        set moved 0
        foreach budget $budgets {
            lassign $budget kind value clock side reference port
            if {[dict size [dict get $clocks_of $kind,$port]] > 1} {
                continue
            }
            lassign [dict get $shifts $clock,$reference] max_shift min_shift
            set shift [expr {$side eq "max" ? $max_shift : $min_shift}]
            if {abs($shift) < 0.05} {
                continue
            }
            set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
            set_${kind}_delay $value -clock $clock -$side -reference_pin [get_pins $reference] [get_ports $port]
            incr moved
        }
        puts "port budgets in $mode: $moved set again"
    }
    set_mode func
}

proc slack_summary {label} {
    set figures {}
    foreach command {{report_worst_slack -max -digits 1} {report_tns -max -digits 1}
                     {report_worst_slack -min -digits 1} {report_tns -min -digits 1}} {
        tee -variable output $command
        lappend figures [string trim $output]
    }
    puts "closure $label: [join $figures {, }]"
    return [list [lindex [lindex $figures 0] end] [lindex [lindex $figures 2] end]]
}

# Connections of every signal and clock net, by instance, master and pin, so that any net whose pins a step
# changes, moves or resizes is routed again. A cell's threshold voltage does not count: the kit draws the RVT, LVT and
# SLVT cells of one size alike, so a swap between them leaves the wires as they are.
proc cell_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set footprint [cell_footprint [[$inst getMaster] getName]]
            lappend pins "[$inst getName] $footprint [$inst getLocation] [[$iterm getMTerm] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc unchanged_cells {masters} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    return $cells
}

set ::signoff_nets {}
foreach net [[ord::get_db_block] getNets] {
    dict set ::signoff_nets [$net getName] 1
}

time_with [list $spef]
set slacks [slack_summary "on sign-off's extraction"]
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1

# SANDWICHED INPUT REGISTERS
# A register behind an input port can miss setup at SS while its hold at FF has no room to give, because the port
# budget counts from a reference register with no common path and each corner's derate takes its share of the
# window. On trial T33 the request port's pin registers stood 47 ps after the fast corner's reference (and at the
# slow corner's), so their hold needed four hold cells, whose delay at SS then broke setup (npu_req_valid: -24.3
# ps setup, +14.3 ps hold). A hold cell slows more at SS against FF than a clock buffer does, so where the hold
# slack at FF is too small to give back what setup lacks at SS (taken at half, the hold cells' ratio of the two
# corners) and the input path holds a hold cell, the register is clocked one buffer earlier, from the input of
# its leaf buffer, and the repairs below then take hold cells out of its input path as the window allows.
proc has_hold_cell {end} {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match HB* [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

proc input_register_of {end} {
    set start [get_property $end startpoint]
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
        return ""
    }
    return [get_cells -of_objects [get_property $end endpoint]]
}

# HOLD CELLS IN HAND
# The route stage pads the NPU inputs' hold against a minimum input delay lowered by 20 to 35 ps, since its own
# extraction reads their hold better than sign-off does. On sign-off's extraction some of these paths then miss
# setup at SS with hold to spare at FF (run T34: npu_req_valid -43.7 ps in the flow, nine hold cells). On such
# paths hold cells that drive one pin are taken out, nearest the register first, while the hold slack at FF
# that they use (their delay at SS over 1.6, below their ratio of the two corners) stays within the slack above
# the hold margin, and until setup is met. The step is off by default (CLOSURE_TRIM=1 turns it on): sign-off
# picks the port budgets' reference register at each corner on its own (on T34 a reload register at SS and an
# AXI4 write-data register at FF), while this session takes one for both corners, so its hold at FF on input
# paths is not sign-off's. On T34 the step took out 107 hold cells, and sign-off then read hold at FF -24.2 ps
# on 91 spill inputs, where it had read -16.7 ps on 14 before the stage.
proc hold_cells_on {end} {
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && [llength $cell] && [get_property $pin direction] eq "output"} {
            set name [get_full_name $cell]
            set inst [[ord::get_db_block] findInst $name]
            if {[string match hold* $name] && [string match HB* [get_property $cell ref_name]]
                && ![$inst isDoNotTouch]} {
                set net [[$inst findITerm Y] getNet]
                if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
                    lappend cells [list $name [expr {$arrival - $previous}]]
                }
            }
        }
        set previous $arrival
    }
    return [lreverse $cells]
}

proc trim_hold_cells {hold_margin} {
    set removed {}
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 \
                     -endpoint_path_count 1] {
        if {[input_register_of $end] eq ""} {
            continue
        }
        set hold [find_timing_paths -path_delay min -scenes fast -to [get_property $end endpoint] \
                      -group_path_count 1]
        if {![llength $hold]} {
            continue
        }
        set room [expr {[get_property [lindex $hold 0] slack] - $hold_margin}]
        set need [expr {-[get_property $end slack]}]
        set taken {}
        foreach cell [hold_cells_on $end] {
            lassign $cell name delay
            if {$need <= 0 || $delay / 1.6 > $room || [dict exists $removed $name]} {
                continue
            }
            dict set removed $name 1
            set room [expr {$room - $delay / 1.6}]
            set need [expr {$need - $delay}]
            lappend taken $name
        }
        if {[llength $taken]} {
            puts [format "  %s: setup %.1f ps, hold %.1f ps, %d hold cells out" \
                [get_full_name [get_property $end endpoint]] [get_property $end slack] \
                [get_property [lindex $hold 0] slack] [llength $taken]]
        }
    }
    if {[dict size $removed]} {
        remove_buffers {*}[dict keys $removed]
    }
    puts "hold cells in hand: [dict size $removed] taken out"
    return [dict size $removed]
}

proc advance_sandwiched_registers {hold_room} {
    set block [ord::get_db_block]
    set registers {}
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set register [input_register_of $end]
        if {$register eq ""} {
            continue
        }
        set endpoint [get_property $end endpoint]
        set hold [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1]
        if {![llength $hold] || ![has_hold_cell $end]} {
            continue
        }
        set setup_slack [get_property $end slack]
        if {[get_property [lindex $hold 0] slack] >= $hold_room - $setup_slack / 2.0} {
            continue
        }
        dict set registers [get_full_name $register] [list $setup_slack [get_property [lindex $hold 0] slack]]
    }
    set moved 0
    dict for {name slacks} $registers {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            puts [format "  %s: setup %.1f ps, hold %.1f ps, no clock buffer ahead" $name {*}$slacks]
            continue
        }
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
        puts [format "  %s: setup %.1f ps, hold %.1f ps, clock from %s to %s" $name {*}$slacks [$leaf getName] \
            [$upper getName]]
    }
    puts "sandwiched input registers: $moved clocked one buffer earlier"
    return $moved
}

# LAUNCHING REGISTERS CLOCKED EARLIER
# On T34 two thirds of the ends that sign-off found late after the closure (357 of 544, to -20.6 ps) were the
# dispatch broadcast: u_dispatch.sp_data registers, each driving the same pin of all four slices, late into the far
# ones, u_slice0 and u_slice3. The tree clocked them from leaves some 74 ps after the mean arrival at SS, and the
# paths into them had 54 ps or more in hand. A register that launches a path that misses setup at SS is clocked
# one buffer earlier, from the input of its leaf buffer, where the paths into it keep the setup margin less the
# time that this takes off, its paths out keep that time of hold at FF, and it is on no port's path, whose
# registers the clock budgets hold near the mean. At most LIMIT registers join one buffer's input net.
proc advance_launching_registers {setup_margin limit} {
    set block [ord::get_db_block]
    set judged {}
    set added {}
    set moved 0
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
            continue
        }
        set cell [get_cells -of_objects $start]
        set name [get_full_name $cell]
        if {[dict exists $judged $name]} {
            continue
        }
        dict set judged $name 1
        if {[get_property $cell is_macro]} {
            continue
        }
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        # The leaf keeps one register at least, so that no buffer is left without a load.
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength [$leaf getITerms]] < 3} {
            continue
        }
        set upper [[$driver findITerm A] getNet]
        if {[dict exists $added [$upper getName]] && [dict get $added [$upper getName]] >= $limit} {
            continue
        }
        # The time that the leaf buffer takes, at SS and at FF.
        set pin [get_pins $name/CLK]
        set buffer_input [get_pins [$driver getName]/A]
        set gain {}
        foreach scene {slow fast} {
            set here [clock_arrivals $pin core_clk $scene]
            set there [clock_arrivals $buffer_input core_clk $scene]
            if {$here eq "" || $there eq ""} {
                break
            }
            lappend gain [expr {[lindex $here 1] - [lindex $there 1]}] [expr {[lindex $here 0] - [lindex $there 0]}]
        }
        if {[llength $gain] != 4} {
            continue
        }
        lassign $gain slow_late slow_early fast_late fast_early
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set into [find_timing_paths -path_delay max -scenes slow -to $inputs -group_path_count 1]
        if {[llength $into] && ([llength [get_ports -quiet [get_full_name [get_property [lindex $into 0] startpoint]]]]
                                || [get_property [lindex $into 0] slack] - $slow_early < $setup_margin)} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength [find_timing_paths -path_delay max -scenes slow -from $outputs -to [all_outputs] \
                          -group_path_count 1]]} {
            continue
        }
        set out_hold [find_timing_paths -path_delay min -scenes fast -from $outputs -group_path_count 1]
        if {[llength $out_hold] && [get_property [lindex $out_hold 0] slack] < $fast_late} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $upper
        dict incr added [$upper getName]
        incr moved
        puts [format "  %s: setup %.1f ps out, %.1f ps in; clock %.1f ps earlier at SS, from %s to %s" $name \
            [get_property $end slack] [expr {[llength $into] ? [get_property [lindex $into 0] slack] : 1e9}] \
            $slow_late [$leaf getName] [$upper getName]]
    }
    puts "launching registers: $moved clocked one buffer earlier"
    return $moved
}

# HOLD DELAY OFF THE LATE BRANCH
# Where a register's fast path at FF and its slow path at SS share only their last cells, a hold cell on the shared
# tail costs setup that the path lacks, and the hold repair leaves the end as it is. On C4 (T34's route)
# npu_reload_ready reached u_reload_port.select[7] at FF through an AND2 into the B2 pin of an AO32 and at SS
# through another input of it: hold -10.8 ps, setup 14.4 ps on the tail but 38.4 ps through B2. The hold cells
# there slow 2.6 times from FF to SS, two SLVT buffers before B2 about 2.1 times (14.9 ps of hold for 31.8 ps of
# setup). So for each end that misses the hold margin at FF, the input pin on its fast path with the most setup
# slack at SS through it gets SLVT buffers in front of it, one at a time; each stays only where the end's hold
# gains and no path through that pin drops under the setup margin.
proc setup_through {pin} {
    set worst 1e9
    foreach scene [concat slow [expr {[info exists ::shift_scenes] ? [lindex $::shift_scenes 0] : ""}]] {
        set paths [find_timing_paths -path_delay max -scenes $scene -through $pin -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

proc hold_at {endpoint} {
    set paths [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc branch_hold_buffers {select_margin hold_margin setup_margin buffer_cell limit} {
    set added 0
    set mended 0
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $select_margin -group_path_count $limit \
                     -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $end endpoint]]
    }
    foreach name $endpoints {
        if {[catch {branch_hold_end $name $hold_margin $setup_margin $buffer_cell} count]} {
            puts "  $name: $::errorInfo"
            continue
        }
        if {$count > 0} {
            incr added $count
            incr mended
        }
    }
    puts "hold off the late branch: $added buffers at $mended ends"
    return $added
}

proc branch_hold_end {name hold_margin setup_margin buffer_cell} {
    set endpoint [get_pins $name]
    set paths [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $hold_margin} {
        return 0
    }
    set slack [get_property [lindex $paths 0] slack]
    set best ""
    set best_room -1e9
    # The buffer goes before a cell's input pin. A top-level input port, which the timer also lists as an input
    # pin, is no such place: on T36 the step picked the port for the ends of 9 spill and request inputs, and on
    # trial C11 of 36, found no cell pin by the port's name and added nothing there.
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || ![llength [get_cells -quiet -of_objects $pin]] ||
            [get_property $pin direction] ne "input"} {
            continue
        }
        set room [setup_through $pin]
        if {$room > $best_room} {
            set best [get_full_name $pin]
            set best_room $room
        }
    }
    if {$best eq "" || $best_room < $setup_margin} {
        return 0
    }
    # One buffer at a time, each kept only while the end's hold gains and the setup through the pin holds.
    set names {}
    set target $best
    set hold $slack
    set room $best_room
    while {$hold < $hold_margin && [llength $names] < 6} {
        set inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $target] \
                      -buffer_name hold_branch -net_name hold_branch_net]
        if {$inst eq "" || $inst eq "NULL"} {
            break
        }
        if {[catch {$inst getName} buffer]} {
            set buffer [get_full_name $inst]
        }
        set new_hold [hold_at $endpoint]
        set new_room [setup_through [get_pins $best]]
        if {$new_hold <= $hold || $new_room < $setup_margin} {
            remove_buffers $buffer
            break
        }
        lappend names $buffer
        set target $buffer/A
        set hold $new_hold
        set room $new_room
    }
    if {[llength $names]} {
        puts [format "  %s: hold %.1f ps, %d buffers at %s (setup through it %.1f ps): hold %.1f ps, setup %.1f ps" \
            $name $slack [llength $names] $best $best_room $hold $room]
    }
    return [llength $names]
}

# REGISTERS ON LATE PATHS IN SLVT
# The repairs size and swap the logic between registers but leave the registers as synthesis mapped them, most in
# RVT, whose SDFHx1 takes 34 ps of setup and 91 ps from clock to QN at SS. On C4 (T34's route) the SLVT cell of
# the same size took the worst end, axi_wready into u_data.axi_wdata[247], from -19.0 to -4.7 ps, and the dispatch
# register u_dispatch.sp_data[170] from -17.9 to +24.1 ps on its path into u_slice3. A register that starts or
# ends a path that misses the setup margin at SS becomes its SLVT cell where the worst setup at SS through it
# gains and its hold at FF, in both modes, on the paths in and out stays over the hold margin or no worse.
proc worst_slack {delay scenes args} {
    set worst 1e9
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

proc register_slacks {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set slow [concat slow [expr {[info exists ::shift_scenes] ? [lindex $::shift_scenes 0] : ""}]]
    set fast [concat fast [expr {[info exists ::shift_scenes] ? [lindex $::shift_scenes end] : ""}]]
    set setup [expr {min([worst_slack max $slow -to $inputs], [worst_slack max $slow -from $outputs])}]
    set hold [expr {min([worst_slack min $fast -to $inputs], [worst_slack min $fast -from $outputs])}]
    return [list $setup $hold]
}

proc registers_to_slvt {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set judged {}
    set swapped 0
    set names {}
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 \
                     -endpoint_path_count 1] {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} {
                lappend names [get_full_name $cell]
            }
        }
    }
    foreach name $names {
        if {[dict exists $judged $name]} {
            continue
        }
        dict set judged $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^((?:SDF|DFF)\w+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} {
            continue
        }
        set cell [get_cells $name]
        lassign [register_slacks $cell] setup hold
        $inst swapMaster $faster
        lassign [register_slacks $cell] new_setup new_hold
        if {$new_setup <= $setup || $new_hold < min($hold_margin, $hold)} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        incr swapped
        puts [format "  %s: %s to SLVT, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $master $setup \
                  $new_setup $hold $new_hold]
    }
    puts "registers on late paths: $swapped in SLVT"
    return $swapped
}

# Nets whose pins changed since BEFORE lose their wires, and sign-off's nets among them join TOUCHED.
proc unwire_changed {before touched_name} {
    upvar 1 $touched_name touched
    set changed 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        incr changed
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $::signoff_nets $name]} {
            dict set touched $name 1
        }
    }
    return $changed
}

# Sign-off's extraction for the nets that no step has changed; for the rest this flow's extraction once they are
# routed, or the placement's estimate before.
proc time_untouched {touched routed} {
    set list_file [file join $::out_dir $::stage.nets]
    set handle [open $list_file w]
    puts $handle [join [dict keys $touched] \n]
    close $handle
    set kept [file join $::out_dir $::stage.kept.spef]
    exec python3 [file join $::repo_dir flow spef_drop.py] --spef $::spef --nets $list_file --out $kept >@ stdout
    time_with [expr {$routed ? [list extraction $kept] : [list $kept]}]
    file delete $kept
}

remove_fillers
set touched {}
set before [net_signatures]
if {[setting CLOSURE_TRIM 0]} {
    global_route -start_incremental
    set trimmed [trim_hold_cells [setting CLOSURE_HOLD_MARGIN 3]]
    global_route -end_incremental
    if {$trimmed > 0} {
        unwire_changed $before touched
        time_untouched $touched 0
        set slacks [slack_summary "hold cells in hand taken out"]
    }
}
if {[setting CLOSURE_ADVANCE 1]} {
    set before_advance [net_signatures]
    global_route -start_incremental
    set advanced [advance_sandwiched_registers [setting CLOSURE_HOLD_ROOM 3]]
    global_route -end_incremental
    if {$advanced > 0} {
        unwire_changed $before_advance touched
        time_untouched $touched 0
        set slacks [slack_summary "sandwiched registers clocked earlier"]
    }
}

if {[setting CLOSURE_LAUNCH 1]} {
    set before_launch [net_signatures]
    global_route -start_incremental
    # Each further pass clocks the registers that still launch late paths one more buffer up.
    set launched 0
    for {set pass 1} {$pass <= [setting CLOSURE_LAUNCH_PASSES 1]} {incr pass} {
        incr launched [advance_launching_registers [setting CLOSURE_SETUP_MARGIN 4] [setting CLOSURE_LAUNCH_LIMIT 16]]
    }
    global_route -end_incremental
    if {$launched > 0} {
        unwire_changed $before_launch touched
        time_untouched $touched 0
        set slacks [slack_summary "launching registers clocked earlier"]
    }
}

set setup_margin [setting CLOSURE_SETUP_MARGIN 4]
set hold_margin [setting CLOSURE_HOLD_MARGIN 3]
set rounds [setting CLOSURE_ROUNDS 3]
for {set round 1} {$round <= $rounds} {incr round} {
    if {[lindex $slacks 0] >= $setup_margin && [lindex $slacks 1] >= $hold_margin} {
        break
    }
    if {$round > 1} {
        set before [net_signatures]
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Sizing up, threshold swaps, pin swaps, buffers in and out, and hold cells. On trial T33 the setup repair also
    # sized 515 cells down, which broke hold at 577 ends, and the hold repair then padded 2,576 ends that met the
    # margin already, so neither is allowed here. CLOSURE_LAST_GASP=1 lets the setup repair finish near misses
    # at higher prices and with small changes to the clock tree, CLOSURE_CLONING=1 lets it copy gates.
    set setup_options {-skip_remap -skip_size_down -skip_cell_moves -skip_placing_again}
    if {![setting CLOSURE_LAST_GASP 0]} {
        lappend setup_options -skip_last_gasp
    }
    if {![setting CLOSURE_CLONING 0]} {
        lappend setup_options -skip_gate_cloning
    }
    global_route -start_incremental
    if {[setting CLOSURE_REGISTER_VT 1]} {
        registers_to_slvt $setup_margin $hold_margin
    }
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    if {[setting CLOSURE_BRANCH_HOLD 1]} {
        branch_hold_buffers $hold_margin [setting CLOSURE_BRANCH_MARGIN 5] $setup_margin \
            [setting CLOSURE_BRANCH_BUFFER BUFx2_ASAP7_75t_SL] [setting CLOSURE_BRANCH_LIMIT 200]
    }

    # Unchanged cells stay where they are: only new and resized cells are placed.
    set held [unchanged_cells $masters]
    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set changed [unwire_changed $before touched]
    puts "closure round $round: $changed nets changed, [dict size $touched] of sign-off's nets changed so far"
    global_route -end_incremental
    # The router runs even when no net's pins changed: a repair that tries a buffer and takes it back leaves the
    # nets between unwired (on T34, 3,426 open nets after a round with no change).
    detailed_route -output_drc [file join $out_dir $stage.drc.rpt]
    if {$changed == 0} {
        break
    }
    time_untouched $touched 1
    set slacks [slack_summary "round $round, routed"]
}

filler_placement $filler_masters
global_connect
check_placement
write_stage $stage

# CLOSURE TIMING
# On sign-off's extraction and this flow's as above, then on this flow's alone, with the port budgets moved to
# sign-off's reference registers as above.
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
# An open or short left by the rounds stops the stage here, as it would stop the final stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
time_with extraction
slack_summary "on this flow's extraction"
report_stage $stage
