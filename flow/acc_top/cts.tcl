set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 3_place

# CLOCK TREE
# The slices are sinks whose own latency comes from their timing views, so the tree balances the bands'
# registers against the registers inside the slices. The skew bound keeps the tree builder from spending skew
# on timing. BUFx24 at the root and on the trunk took about 100 ps off every arrival of a BUFx12 tree (latency
# 377.7 to 657.3 ps against 476.7 to 734.6 ps on the same placement), because the trunk runs some 550 um from
# the west edge before it branches.
set sram_clocks [detach_sram_clocks]

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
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
# The scan controls are held constant in both modes, so repair passes their trees by unless told, while
# sign-off still checks their slew. Repaired here, ahead of timing repair: a slew repair after the route's
# timing repair, with the case analysis lifted, rebuffered 4,224 nets of the stream buses with small cells and
# left the routed WNS at -391 ps. The slew margin is there because sign-off read the scan enable at the table's
# row gates 1 ps over its limit after a repair without one.
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [setting HOLD_MARGIN 6]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
