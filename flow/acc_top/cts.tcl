set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_stage 3_place

# CLOCK TREE
# The slices are sinks whose own latency comes from their timing views, so the tree balances the bands'
# registers against the registers inside the slices. The skew bound keeps the tree builder from spending skew
# on timing. BUFx24 at the root and on the trunk took about 100 ps off every arrival of a BUFx12 tree (latency
# 377.7 to 657.3 ps against 476.7 to 734.6 ps on the same placement), because the trunk runs some 550 um from
# the west edge before it branches.
#
# Left to the libraries, the leaves aim at 37.5 ps of slew at the registers, which takes 19 levels. An aim of
# 60 ps, the sign-off limit at the typical corner, took 117 ps off the latest arrival on run T14's placement
# (741 to 625 ps at SS, by the tree builder's own estimate) and a level off the depth.
set sram_clocks [detach_sram_clocks]

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew [setting CTS_MAX_SKEW 30] -max_slew [setting CTS_MAX_SLEW 60] -apply_ndr root_only

attach_sram_clocks $sram_clocks
detailed_placement

# TIMING AGAINST THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clocks 4_cts.clock

# SLICE CLOCK PINS
# The tree balances each slice by its longest internal clock path, so on run T14 the slices' pins led the top's
# mean register arrival by 260 to 300 ps, and the slices' registers stood some 60 ps ahead of the top's. Paths
# into the slices lost that, and the reload gather out of them took hold cells on its setup-critical paths.
# Each slice pin gets buffers until its lead is no more than the slice's mean internal path at SS.
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$total / $count}
}

set slice_lead [setting SLICE_CLOCK_LEAD 220]
set mean_arrival [mean_register_arrival]
foreach pin [get_pins u_slice*/core_clk] {
    for {set added 0} {$added < 8} {incr added} {
        set lead [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]
        if {$lead <= $slice_lead} {
            break
        }
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] \
            -buffer_name slice_clock_delay -net_name slice_clock_net]
        set_dont_touch $buffer
        estimate_parasitics -placement
    }
    puts "[get_full_name $pin]: [format %.1f [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]] ps ahead of the mean register arrival of [format %.1f $mean_arrival] ps, $added buffers"
}
detailed_placement
estimate_parasitics -placement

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
