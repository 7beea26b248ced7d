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

# Sign-off read hold on the spill inputs at the fast corner 19 ps worse than this stage did on the layout of
# run T12, where their capture flops sit at the end of the die's longest clock branches. For the routed repair
# their minimum input delay is taken 20 ps lower, so that only these paths get the extra margin.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports -filter "direction == input" npu_spill_*]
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
# The scan controls are held constant in both modes, so their nets are repaired for slew only when asked.
# Six rounds: on run T18's tree, three left WNS at -47.5 ps and TNS at -2.25 ns, and six, whose last rounds
# take up the ends within reach, -41.8 ps and -1.44 ns (trial T18b).
repair_routed_timing -rounds [setting ECO_ROUNDS 6] -setup_margin [setting ROUTED_SETUP_MARGIN 0] -hold_margin 3 \
    -extract_args [list -ext_model_file $rules] -design_args {-case_ports -slew_margin 10}

filler_placement $filler_masters
global_connect
check_placement

write_stage 5_route

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clocks 5_route.clock
report_stage 5_route
