set check "CLOCK TREE"
set mode func
source [file join [file dirname [info script]] design.tcl]

# LIMITS
# The specification's targets in ps, at every corner.
set insertion_limit 650.0
set skew_limit 120.0

# CONSTRAINTS
# The functional clocks, propagated through the built tree, with the constraints' 5% late derate.
read_sdc $constraints
set_propagated_clock [all_clocks]

# SINKS
# Every flop and SRAM clock pin. Clock gates are part of the tree, not sinks.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
    fail "$level $corner: no flop or SRAM clock pin"
}

set clocked {}
set rows {}
set failures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        lappend failures "$name reaches no sink"
        continue
    }

    # Latest rising arrival at each pin, from the clock port
    set earliest {}
    set latest {}
    set spread {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend failures "$name has no rising arrival at [get_full_name $pin]"
            continue
        }
        dict set clocked [get_full_name $pin] 1
        set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAMs" : "flops"}]
        if {![dict exists $spread $kind]} {
            dict set spread $kind [list $arrival $arrival 0]
        }
        lassign [dict get $spread $kind] low high count
        dict set spread $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        continue
    }

    lassign $earliest low low_pin
    lassign $latest high high_pin
    set skew [expr {$high - $low}]
    puts [format "%s %s %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
        $check $level $corner $name [llength $pins] $low $high $skew]
    puts "  earliest $low_pin"
    puts "  latest   $high_pin"
    dict for {kind values} $spread {
        lassign $values low_kind high_kind count
        puts [format "  %s: %d, %.1f to %.1f ps" $kind $count $low_kind $high_kind]
    }
    lappend rows [list $level $corner $name [llength $pins] [format %.1f $low] [format %.1f $high] [format %.1f $skew] $low_pin $high_pin]

    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s, limit %.0f ps" $name $high $high_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps, limit %.0f ps" $name $skew $skew_limit]
    }
}

set unclocked [lmap pin $sinks {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    get_full_name $pin
}]
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks get no clock, such as [lindex $unclocked 0]"
}

# FIGURES
file mkdir $out_dir
set table [open [file join $out_dir $level.$corner.clock_tree.tsv] w]
puts $table [join {level corner clock sinks min_ps max_ps skew_ps earliest latest} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table

foreach failure $failures {
    puts "  fail: $failure"
}
if {[llength $failures] || ![llength $rows]} {
    fail "$level $corner: [llength $failures] failures"
}
puts "$check PASS $level $corner"
