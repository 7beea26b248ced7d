# ENDPOINT COMPLETENESS
# endpoint_failures EXEMPT returns why some part of the design is not timed, an empty list when every register is
# clocked and every endpoint has a setup and a hold check, and leaves its counts in ::endpoint_counts. Behind a
# clock gate whose scan enable is held at 1 the timer passes no rising edge, and check_setup then names only the
# outputs beyond the gated registers, so the clock pins and endpoints are read one by one as well.
#
# EXEMPT holds {side kind values reason}, side setup or hold. An endpoint without a check on that side is exempt
# when its name matches a glob of values (kind pins), or when each path of the other side to it starts at a port
# of values (kind ports) or at a register launched by a clock of values and captured by another (kind clocks).
# Drivers without a load and inputs whose every arc the case analysis disables are always exempt.
proc endpoint_failures {exempt} {
    set failures {}
    set ::endpoint_counts {check_setup 0 unclocked 0 endpoints 0 constant 0 exempt 0 setup 0 hold 0}

    # Arrivals and the case analysis's constants must be up to date before any pin is read.
    sta::find_timing

    # TIMER'S OWN CHECKS
    # Every section fails unless each of its items is an exempt endpoint.
    with_output_to_variable report { check_setup -verbose }
    set counts {}
    set listed {}
    set section ""
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count section]} {
            dict set counts $section $count
            dict set listed $section {}
        } elseif {$section ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
            dict lappend listed $section [string trim $item]
        } else {
            lappend failures "cannot read the check_setup line '$line'"
        }
    }
    dict for {section count} $counts {
        set items [dict get $listed $section]
        if {![string match *loop* $section] && [llength $items] != $count} {
            lappend failures "check_setup gives $count $section but lists [llength $items]"
        }
        set unexplained {}
        foreach item $items {
            set pin [endpoint_pin $item]
            if {$pin eq "" || ([dead_end_reason $pin] eq "" && [exempt_reason $exempt setup $pin] eq "" && [exempt_reason $exempt hold $pin] eq "")} {
                lappend unexplained $item
            }
        }
        if {[llength $unexplained]} {
            lappend failures "check_setup: $count $section, such as [join [lrange $unexplained 0 2] {, }]"
        }
        puts "  check_setup: $count $section"
        dict incr ::endpoint_counts check_setup $count
    }

    # CLOCK EDGES AT EVERY REGISTER
    # Both edges, early and late, at every flop and SRAM clock pin.
    set clock_pins [all_registers -clock_pins]
    set unclocked {}
    foreach pin $clock_pins {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            if {![finite [get_property $pin $property]]} {
                lappend unclocked [get_full_name $pin]
                break
            }
        }
    }
    puts "  clock pins: [llength $clock_pins], [llength $unclocked] without a clock edge"
    dict set ::endpoint_counts unclocked [llength $unclocked]
    if {![llength $clock_pins]} {
        lappend failures "no register clock pin"
    }
    if {[llength $unclocked]} {
        lappend failures "[llength $unclocked] register clock pins get no clock edge, such as [join [lrange $unclocked 0 2] {, }]"
    }

    # SETUP AND HOLD AT EVERY ENDPOINT
    # An endpoint held constant by case analysis has nothing to time.
    if {![llength [info commands sta::endpoints]]} {
        lappend failures "the timer gives no endpoint list"
        return $failures
    }
    set endpoints [sta::endpoints]
    if {![llength $endpoints] || [llength $endpoints] != [sta::endpoint_count]} {
        lappend failures "the timer lists [llength $endpoints] endpoints and counts [sta::endpoint_count]"
    }
    set missing {setup {} hold {}}
    set exempted {}
    foreach pin $endpoints {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict incr ::endpoint_counts constant
            continue
        }
        foreach {side property} {setup slack_max hold slack_min} {
            if {[finite [get_property $pin $property]]} {
                continue
            }
            set reason [dead_end_reason $pin]
            if {$reason eq ""} {
                set reason [exempt_reason $exempt $side $pin]
            }
            if {$reason eq ""} {
                dict lappend missing $side [get_full_name $pin]
            } else {
                dict incr exempted "$side, $reason"
            }
        }
    }
    dict set ::endpoint_counts endpoints [llength $endpoints]
    puts "  endpoints: [llength $endpoints], [dict get $::endpoint_counts constant] constant"
    dict for {reason count} $exempted {
        puts "  exempt $count: $reason"
        dict incr ::endpoint_counts exempt $count
    }
    dict for {side names} $missing {
        puts "  without $side: [llength $names]"
        dict set ::endpoint_counts $side [llength $names]
        if {[llength $names]} {
            lappend failures "[llength $names] endpoints have no $side check, such as [join [lrange $names 0 2] {, }]"
        }
    }
    return $failures
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The pin or port of an endpoint that check_setup names, or "" for another kind of item.
proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        return [sta::get_port_pin_arg endpoint $port error]
    }
    return ""
}

# Where nothing is timed beyond an endpoint: a driver without a load, or a cell input whose every arc the mode's
# case analysis disables (an output held constant, or another input that decides it). Neither leaves a register or
# port untimed.
proc dead_end_reason {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return ""
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]]} {
            return "drives nothing"
        }
        return ""
    }
    if {$direction ne "input"} {
        return ""
    }
    set arcs 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[catch {get_timing_edges -from $pin -to $output} edges]} {
            continue
        }
        foreach edge $edges {
            if {![sta::Edge_is_disabled_constant $edge]} {
                return ""
            }
            incr arcs
        }
    }
    if {!$arcs} {
        return ""
    }
    return "every arc of the input disabled by case analysis"
}

proc exempt_reason {exempt side pin} {
    set path_entries {}
    foreach entry $exempt {
        lassign $entry entry_side kind values reason
        if {$entry_side ne $side} {
            continue
        }
        if {$kind eq "pins"} {
            foreach pattern $values {
                if {[string match $pattern [get_full_name $pin]]} {
                    return $reason
                }
            }
        } elseif {$kind in {ports clocks}} {
            lappend path_entries $entry
        } else {
            error "exemption kind '$kind' is not pins, ports or clocks"
        }
    }
    if {![llength $path_entries]} {
        return ""
    }

    # Every path of the other side must be covered, and a search that may have stopped short proves nothing.
    set limit 1000
    set delay [expr {$side eq "hold" ? "max" : "min"}]
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
    if {![llength $paths] || [llength $paths] >= $limit} {
        return ""
    }
    set reasons {}
    foreach path $paths {
        set covered ""
        foreach entry $path_entries {
            lassign $entry entry_side kind values reason
            if {[path_starts_at $path $kind $values]} {
                set covered $reason
                break
            }
        }
        if {$covered eq ""} {
            return ""
        }
        if {$covered ni $reasons} {
            lappend reasons $covered
        }
    }
    return [join [lsort $reasons] " and "]
}

# Whether a path starts at one of the ports, or at a register launched by one of the clocks and captured by
# another. An input port's delay names a clock too, but a path from it is no crossing between registers.
proc path_starts_at {path kind values} {
    set start [get_property $path startpoint]
    if {$kind eq "ports"} {
        return [expr {[sta::Pin_is_top_level_port $start] && [get_full_name $start] in $values}]
    }
    if {[sta::Pin_is_top_level_port $start]} {
        return 0
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "NULL" || $capture eq "NULL"} {
        return 0
    }
    set launch [get_name $launch]
    set capture [get_name $capture]
    return [expr {$launch ne $capture && $launch in $values && $capture in $values}]
}
