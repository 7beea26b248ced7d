set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
read_stage 4_cts

# GLOBAL ROUTE
# ALLOW_CONGESTION=1 goes on to detailed routing despite overflow, to count what it leaves.
set congestion [expr {[setting ALLOW_CONGESTION 0] ? "-allow_congestion" : ""}]
global_route -congestion_report_file [file join $out_dir 5_route.congestion.rpt] {*}$congestion

estimate_parasitics -global_routing
global_route -start_incremental

# REPAIR
# ROUTE_REPAIR=0 leaves timing as the tree stage left it. With setup hundreds of ps short, repair here doubled
# the buffers in the south band and the incremental route then overflowed.
if {[setting ROUTE_REPAIR 1]} {
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and its logic; inputs that still drive logic directly
# get one here.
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

# SCAN CONTROL SLEW
# The scan controls are held constant in both modes, so the timer gives their trees no slew and repair passes
# them by, while sign-off still checks it. The case analysis is lifted for one slew repair.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
repair_design -slew_margin 20
read_constraints

detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [file join $out_dir 5_route.drc.rpt]

filler_placement $filler_masters
global_connect
check_placement

write_stage 5_route

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clocks 5_route.clock
report_stage 5_route
