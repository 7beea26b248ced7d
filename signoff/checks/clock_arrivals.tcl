set check "CLOCK ARRIVALS"
set mode func
source [file join [file dirname [info script]] design.tcl]

# Both layouts are read with the same functional clocks, so that only the layout moves an arrival.
read_sdc $constraints
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every flop and SRAM clock pin, with its earliest and latest rising arrival from the clock port.
set table_file [setting ARRIVALS ""]
if {$table_file eq ""} {
    fail "$level $corner: ARRIVALS names no file for the table"
}

set rows 0
set table [open $table_file.new w]
puts $table [join {pin clock early_ps late_ps} \t]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        fail "$level $corner: $name reaches no flop or SRAM clock pin"
    }
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach arrival [list $early $late] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                fail "$level $corner: $name has no rising arrival at [get_full_name $pin]"
            }
        }
        puts $table [join [list [get_full_name $pin] $name [format %.2f $early] [format %.2f $late]] \t]
        incr rows
    }
}
close $table
file rename -force $table_file.new $table_file
puts "$check $level $corner: $rows clock pins written to $table_file"
