set level acc_slice
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
read_stage 4_cts

# GLOBAL ROUTE
# ALLOW_CONGESTION=1 goes on to detailed routing despite overflow, to count what it leaves.
set congestion [expr {[setting ALLOW_CONGESTION 0] ? "-allow_congestion" : ""}]
global_route -congestion_report_file [file join $out_dir 5_route.congestion.rpt] {*}$congestion

estimate_parasitics -global_routing
global_route -start_incremental
buffer_inputs
repair_design

# Setup and hold are repaired in one call, so that the hold cells on the inputs are sized against the setup
# left to them, with a small hold margin because hold inside the slice reads a few ps worse in flat timing than
# alone. Repaired one after the other, the hold cells of a few input paths took all of it. At the default
# price of area the repair stopped 3.4 ps short on the pre-scan's sums with a third of the free area unused.
set_opt_config -area_per_period 10
repair_timing -setup_margin 0 -hold_margin [setting HOLD_MARGIN 6]
buffer_inputs

# SCAN ENABLE SLEW
# The functional mode holds the scan enable constant, so the timer gives its tree no slew there and repair
# passes it by, while sign-off still checks its slew (388 ps against 320 at SS on one inverter). The shift mode
# leaves it free; the functional case analysis is lifted for one slew repair, and the constraints are read
# again after it.
set_mode func
unset_case_analysis [get_ports scan_en]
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
