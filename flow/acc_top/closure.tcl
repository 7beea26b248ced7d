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
set ::clock_tree_built 1
read_db [setting IN [file join $out_dir 5_route.odb]]
set_layers

set spef [setting SIGNOFF_SPEF [file join $out_dir 5_2_parasitics parasitics SS.spef]]
if {![file exists $spef]} {
    error "no file of sign-off's parasitics at $spef"
}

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
# changes, moves or resizes is routed again.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]"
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
    set list_file [file join $::out_dir 5_3_closure.nets]
    set handle [open $list_file w]
    puts $handle [join [dict keys $touched] \n]
    close $handle
    set kept [file join $::out_dir 5_3_closure.kept.spef]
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

    # Sizing up, threshold swaps, pin swaps, buffers in and out, and hold cells. The clock tree stays as routed.
    # On trial T33 the setup repair also sized 515 cells down, which broke hold at 577 ends, and the hold repair
    # then padded 2,576 ends that met the margin already, so neither is allowed here.
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_remap -skip_gate_cloning \
        -skip_size_down -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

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
    detailed_route -output_drc [file join $out_dir 5_3_closure.drc.rpt]
    if {$changed == 0} {
        break
    }
    time_untouched $touched 1
    set slacks [slack_summary "round $round, routed"]
}

filler_placement $filler_masters
global_connect
check_placement
write_stage 5_3_closure

# CLOSURE TIMING
# On sign-off's extraction and this flow's as above, then on this flow's alone, against the constraints as
# written.
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
# An open or short left by the rounds stops the stage here, as it would stop the final stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
time_with extraction
slack_summary "on this flow's extraction"
report_stage 5_3_closure
