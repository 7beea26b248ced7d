set check "VIEWS SDC"

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "  fail: $text"
    puts "$::check FAIL $::label"
    exit 1
}

# INPUTS
# The level's hand-off netlist and Liberty, standard cells first so that the session's units are ps and fF.
set level [setting LEVEL ""]
set sdc_file [setting SDC ""]
set netlist [setting NETLIST ""]
set libraries [setting LIBERTY ""]
set label "$level [file tail $sdc_file] ([file dirname [file normalize $sdc_file]])"
if {$level ni {acc_slice acc_top}} {
    fail "LEVEL is '$level', not acc_slice or acc_top"
}
if {$sdc_file eq "" || $netlist eq "" || ![llength $libraries]} {
    fail "SDC, NETLIST and LIBERTY must name the hand-off SDC, netlist and Liberty files"
}
foreach path [concat [list $sdc_file $netlist] $libraries] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}

# PLAIN SESSION
# The timer starts without the sign-off procedures, and nothing that the SDC runs may load them or any other file.
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]] || [namespace exists ::clock_arrival]} {
    fail "the session holds the sign-off procedures before the SDC is read"
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
    fail "cannot link $level: $message"
}

# TRAPS
# Source is refused, and a query that the SDC makes must find something. The timer's own procedures call the
# queries in their namespace and pass by these wrappers. The timer's warnings parse the commands on the call
# stack as lists, so the wrappers hold no argument expansion.
set failures {}

proc sdc_line {} {
    expr {[info exists ::sta::include_line] ? $::sta::include_line : "?"}
}

rename ::source ::views_sdc_source
proc ::source {args} {
    lappend ::failures "line [sdc_line] sources $args"
    error "the SDC sources $args"
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::views_sdc_$query
    proc ::$query {args} [format {
        set command [linsert $args 0 ::views_sdc_%1$s]
        set found [eval $command]
        if {![llength $found]} {
            lappend ::failures "line [sdc_line]: %1$s $args matches nothing"
        }
        return $found
    } $query]
}

# READING
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
foreach line [split $output \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "the timer reports: $line"
    }
}
if {$status} {
    lappend failures "read_sdc stops: $message"
}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    lappend failures "reading the SDC loaded the sign-off procedures"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 end-1] {
        puts "  fail: $failure"
    }
    fail [lindex $failures end]
}

# PORT DELAYS AS READ
# Write_sdc gives each port delay on a line of its own. Its text is run in an interpreter of its own, where the
# queries return names and every other command but the port delays and set_max_delay does nothing.
set written [file tempfile written_file .sdc]
close $written
write_sdc $written_file
set channel [open $written_file]
set written_text [read $channel]
close $channel
file delete $written_file

set reader [interp create]
$reader eval {
    set delays {}
    set bounds {}
    proc get_ports {args} { list port [lindex $args end] }
    proc get_pins {args} { list pin [lindex $args end] }
    proc get_clocks {args} { list clock [lindex $args end] }
    proc get_cells {args} { list cell [lindex $args end] }
    proc get_nets {args} { list net [lindex $args end] }
    proc unknown {args} {}

    proc objects {value} {
        set found {}
        if {[llength $value] == 2 && [lindex $value 0] in {port pin clock cell net}} {
            return [list $value]
        }
        foreach item $value {
            lappend found {*}[objects $item]
        }
        return $found
    }

    proc port_delay {direction words} {
        set entry [dict create direction $direction clock "" reference "" sides {min max} edges {rise fall}]
        set values {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            switch -- $word {
                -clock { dict set entry clock [lindex [objects [lindex $words [incr i]]] 0 1] }
                -reference_pin { dict set entry reference [lindex [objects [lindex $words [incr i]]] 0 1] }
                -min - -max { dict set entry sides [string range $word 1 end] }
                -rise - -fall { dict set entry edges [string range $word 1 end] }
                default {
                    if {![string match -* $word]} {
                        lappend values $word
                    }
                }
            }
        }
        dict set entry ports [lmap item [objects [lindex $values end]] { lindex $item 1 }]
        lappend ::delays $entry
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }

    proc set_max_delay {args} {
        if {"-ignore_clock_latency" in $args} {
            set from [lsearch -exact $args -from]
            if {$from >= 0} {
                lappend ::bounds {*}[lmap item [objects [lindex $args $from+1]] { lindex $item 1 }]
            }
        }
    }
}
if {[catch {$reader eval $written_text} message]} {
    fail "the constraints as read could not be parsed again: $message"
}
set delays [$reader eval {set delays}]
set bounded [$reader eval {set bounds}]
interp delete $reader

# BUDGETS
# Every input but the clocks and every output needs a delay for min and max, rise and fall. Each counts from a
# reference register of its clock, except on an asynchronous input bounded by set_max_delay -ignore_clock_latency,
# whose delay counts from the clock's edge at the port.
set ports {}
foreach port [all_inputs -no_clocks] {
    dict set ports [get_full_name $port] {direction input found {} references {}}
}
foreach port [all_outputs] {
    dict set ports [get_full_name $port] {direction output found {} references {}}
}

set references {}
foreach entry $delays {
    set direction [dict get $entry direction]
    set clock [dict get $entry clock]
    set reference [dict get $entry reference]
    foreach name [dict get $entry ports] {
        if {![dict exists $ports $name] || [dict get $ports $name direction] ne $direction} {
            lappend failures "a $direction delay on $name, which is no $direction data port"
            continue
        }
        foreach side [dict get $entry sides] {
            foreach edge [dict get $entry edges] {
                dict set ports $name found $side,$edge 1
            }
        }
        dict set ports $name references $reference 1
        if {$reference ne ""} {
            dict set references $clock $reference 1
        }
    }
}

set without {}
set from_edge {}
dict for {name port} $ports {
    if {[dict size [dict get $port found]] != 4} {
        lappend without $name
    }
    if {[dict exists $port references ""]} {
        lappend from_edge $name
    }
}
if {[llength $without]} {
    lappend failures "ports without a min and max budget for both edges: [llength $without], such as [lindex $without 0]"
}
set unbounded {}
foreach name $from_edge {
    if {$name ni $bounded} {
        lappend unbounded $name
    }
}
if {[llength $unbounded]} {
    lappend failures "port budgets that count from no reference register: [llength $unbounded], such as [lindex $unbounded 0]"
}

# REFERENCE REGISTERS
# One register a clock, whose clock pin that clock reaches.
if {![dict size $references]} {
    lappend failures "no port budget counts from a reference register"
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        lappend failures "budgets on $clock count from [dict size $pins] registers, such as [lindex [dict keys $pins] 0]"
    }
    foreach name [dict keys $pins] {
        set pin [views_sdc_get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend failures "reference pin $name matches [llength $pin] pins"
            continue
        }
        if {![get_property $pin is_register_clock]} {
            lappend failures "reference pin $name is no register's clock pin"
        }
        if {$clock ni [lmap reached [get_property $pin clocks] { get_name $reached }]} {
            lappend failures "$clock does not reach the reference pin $name"
        }
        set counted 0
        dict for {port entry} $ports {
            incr counted [dict exists $entry references $name]
        }
        puts "$check $label: $counted port budgets on $clock count from $name"
    }
}
set inputs 0
dict for {port entry} $ports {
    incr inputs [expr {[dict get $entry direction] eq "input"}]
}
puts "$check $label: [dict size $ports] data ports ($inputs inputs), [llength $delays] port delays as read[expr {[llength $from_edge] ? ", [join $from_edge {, }] from the clock edge" : ""}]"

foreach failure $failures {
    puts "  fail: $failure"
}
if {[llength $failures]} {
    puts "$check FAIL $label"
    exit 1
}
puts "$check PASS $label"
