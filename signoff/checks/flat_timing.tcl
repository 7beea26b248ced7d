set check "FLAT TIMING"
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] endpoints.tcl]

# CONSTRAINTS
# Port budgets count from the built tree's mean clock arrival, which the constraints find once this is set.
set ::clock_tree_built 1

# Shift is timed with scan_en free. Held at 1 it stops every rising clock edge at the clock gates in the timer,
# and the registers behind them would go untimed.
set ::shift_scan_en_free 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    set scan_enable [sta::get_port_pin_arg scan_en [get_ports scan_en] error]
    if {[sta::pin_case_logic_value $scan_enable] ne "X"} {
        fail "$level $mode $corner: scan_en is held at [sta::pin_case_logic_value $scan_enable] although shift_scan_en_free is set"
    }
}

# SRAM DERATES
# Each level's constraints give its own typical-only SRAM twice the cell derate, but this session reads only the
# top's, which cannot name the slice's SRAM without a name that matches nothing in the top's sign-off. Both SRAM
# views get it here, in both modes.
foreach sram $typical_only {
    set cells [get_lib_cells -quiet */$sram]
    if {![llength $cells]} {
        fail "$level $mode $corner: no library cell $sram to derate"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# SLACK
set figures {}
foreach {check_kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "$level $mode $corner: no $check_kind path is timed"
    }
    set total [total_negative_slack -$side]
    dict set figures $check_kind [list $worst $total]
    puts [format "%s %s %s %s %s: WNS %.1f ps, TNS %.1f ps" $check $level $mode $corner $check_kind $worst $total]
}

# ENDPOINTS
# Every register clocked and every endpoint with a setup and a hold check. Hold is exempt only where the
# constraints make it false: from the reset pins, whose assertion is asynchronous and bounded by set_max_delay,
# and between registers of core_clk and reg_clk, which have no phase relation and cross through synchronisers.
set exempt {
    {hold ports {core_rst_n reg_rst_n} "hold from the reset pins is false by the constraints"}
    {hold clocks {core_clk reg_clk} "hold between core_clk and reg_clk registers is false by the constraints"}
}
set failures [endpoint_failures $exempt]
set counts $::endpoint_counts
puts [format "%s %s %s %s endpoints: %d, %d without setup, %d without hold, %d exempt, %d unclocked registers, %d check_setup warnings" \
    $check $level $mode $corner [dict get $counts endpoints] [dict get $counts setup] [dict get $counts hold] \
    [dict get $counts exempt] [dict get $counts unclocked] [dict get $counts check_setup]]

# FIGURES
file mkdir $out_dir
set table [open [file join $out_dir $level.$mode.$corner.flat_timing.tsv] w]
puts $table [join {level mode corner check wns_ps tns_ps unchecked_endpoints} \t]
dict for {check_kind values} $figures {
    lassign $values worst total
    puts $table [join [list $level $mode $corner $check_kind [format %.1f $worst] [format %.1f $total] [dict get $counts $check_kind]] \t]
}
close $table

set failing {}
dict for {check_kind values} $figures {
    if {[lindex $values 0] < 0} {
        lappend failing $check_kind
        report_checks -path_delay [dict get {setup max hold min} $check_kind] -group_path_count 10 -format end -digits 1
    }
}
foreach failure $failures {
    puts "  fail: $failure"
}
if {[llength $failing]} {
    lappend failures "negative [join $failing { and }] slack"
}
if {[llength $failures]} {
    fail "$level $mode $corner: [llength $failures] failures"
}
puts "$check PASS $level $mode $corner"
