set check "FLAT TIMING"
source [file join [file dirname [info script]] design.tcl]

# CONSTRAINTS
# Port budgets count from the built tree's mean clock arrival, which the constraints find once this is set.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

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

file mkdir $out_dir
set table [open [file join $out_dir $level.$mode.$corner.flat_timing.tsv] w]
puts $table [join {level mode corner check wns_ps tns_ps} \t]
dict for {check_kind values} $figures {
    lassign $values worst total
    puts $table [join [list $level $mode $corner $check_kind [format %.1f $worst] [format %.1f $total]] \t]
}
close $table

set failing {}
dict for {check_kind values} $figures {
    if {[lindex $values 0] < 0} {
        lappend failing $check_kind
        report_checks -path_delay [dict get {setup max hold min} $check_kind] -group_path_count 10 -format end -digits 1
    }
}
if {[llength $failing]} {
    fail "$level $mode $corner: negative [join $failing { and }] slack"
}
puts "$check PASS $level $mode $corner"
