set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 3_place

# CLOCK TREE
# A BUFx12 tree priced on M5. The slices are sinks whose own latency comes from their timing views, so the
# tree balances the bands' registers against the registers inside the slices. The skew bound keeps the tree
# builder from spending skew on timing.
set sram_clocks [detach_sram_clocks]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -max_skew [setting CTS_MAX_SKEW 30] -apply_ndr root_only

attach_sram_clocks $sram_clocks
detailed_placement

# TIMING AGAINST THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clocks 4_cts.clock

# REPAIR
# The slice's small hold margin, because hold across the slice boundary reads a few ps worse in flat timing.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
