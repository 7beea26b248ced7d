set check "PORT CLOCK"
set mode func
source [file join [file dirname [info script]] .. signoff checks design.tcl]

# The revision reads its own constraints, which differ from the base's in the port budgets only.
set constraints [setting CONSTRAINTS $constraints]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set run [setting RUN ""]
set table_file [setting TABLE ""]
if {$run eq "" || $table_file eq ""} {
    fail "RUN and TABLE must name the run and the output table"
}

# PORT GROUPS
set groups {
    "NPU spill"     {npu_spill_*}
    "NPU reload"    {npu_reload_*}
    "NPU request"   {npu_req_*}
    "AXI4 AW"       {axi_aw*}
    "AXI4 W"        {axi_w*}
    "AXI4 B"        {axi_b*}
    "AXI4 AR"       {axi_ar*}
    "AXI4 R"        {axi_r*}
    "register port" {csr_*}
}
set scan_core {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend scan_core "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend groups "scan, core_clk" $scan_core "scan, reg_clk" {scan_in[35] scan_out[35]}

# MEAN ARRIVAL
# The constraints take the register nearest this mean as the reference of every port budget.
set means {}
foreach clock {core_clk reg_clk} {
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean] || $mean <= 0} {
        fail "$run $corner: no mean arrival for $clock"
    }
    dict set means $clock $mean
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} {
            return $pin
        }
    }
    fail "$::run $::corner: [get_full_name $inst] has no clock pin"
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "$::run $::corner: no clock arrival at [get_full_name $pin]"
        }
    }
    expr {($early + $late) / 2.0}
}

proc kind {inst} {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match fakeram* $master]} {
        return sram
    }
    return register
}

# PORT REGISTERS
# An input's registers are the ends of its paths, and one path to each end finds them all. An output's registers
# are the starts of its paths, and an output behind a multiplexer has several, so every path to it is taken.
set path_limit 1000
set table [open $table_file.new w]
puts $table [join {run corner group direction clock kind ports without_path registers min_ps mean_ps max_ps mean_clock_ps} \t]
set details [open $table_file.registers w]
puts $details [join {run corner group direction kind pin arrival_ps} \t]
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        fail "$run $corner: no port matches $patterns"
    }
    foreach direction {input output} {
        set members [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $members]} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set per_end [expr {$direction eq "input" ? 1 : $path_limit}]
        set found {}
        set paths {}
        set starts {}
        foreach path_end [find_timing_paths $side $members -path_delay max -group_path_count 10000000 \
                              -endpoint_path_count $per_end -unique_paths_to_endpoint] {
            dict incr paths [get_full_name [get_property $path_end endpoint]]
            dict set starts [get_full_name [get_property $path_end startpoint]] 1
            set pin [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            dict set found [get_full_name $inst] $inst
        }
        if {![dict size $found]} {
            fail "$run $corner: $group has no timed $direction path to a register"
        }
        # An input that reaches no register (csr_addr[1:0], which the codec ignores) is named in the table.
        set no_path {}
        if {$direction eq "input"} {
            foreach port $members {
                set name [get_full_name $port]
                if {![dict exists $starts $name]} {
                    lappend no_path $name
                }
            }
        }
        if {$direction eq "output"} {
            dict for {port count} $paths {
                if {$count >= $path_limit} {
                    fail "$run $corner: $port has $path_limit paths or more, so its registers may be incomplete"
                }
            }
            if {[dict size $paths] != [llength $members]} {
                fail "$run $corner: [dict size $paths] of the [llength $members] $group outputs have a timed path"
            }
        }
        set by_kind {}
        dict for {name inst} $found {
            set pin [clock_pin $inst]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                fail "$run $corner: [get_full_name $pin] takes [llength $clocks] clocks"
            }
            set clock [get_name [lindex $clocks 0]]
            set time [arrival $pin]
            dict lappend by_kind [list $clock [kind $inst]] $time
            puts $details [join [list $run $corner $group $direction [kind $inst] [get_full_name $pin] [format %.1f $time]] \t]
        }
        dict for {key times} $by_kind {
            lassign $key clock what
            set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
            puts $table [join [list $run $corner $group $direction $clock $what [llength $members] \
                                   [join [lsort -dictionary $no_path] ,] [llength $times] \
                                   [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
                                   [format %.1f [tcl::mathfunc::max {*}$times]] \
                                   [format %.1f [dict get $means $clock]]] \t]
        }
        puts "$check $run $corner $group $direction: [dict size $found] registers[expr {[llength $no_path] ? ", [join $no_path {, }] reach no register" : ""}]"
    }
}
close $details
close $table
file rename -force $table_file.new $table_file
puts "$check $run $corner: written to $table_file"
