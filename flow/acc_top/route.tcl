set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
read_stage 4_cts

# GLOBAL ROUTE
global_route -congestion_report_file [file join $out_dir 5_route.congestion.rpt]

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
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
