# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "$::check FAIL $text"
    exit 1
}

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [setting BUILD [file join $repo_dir build]]
set out_dir [setting CHECK_OUT [file join $build_dir checks]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]

set level [setting LEVEL ""]
set corner [setting CORNER ""]
set corner_tags {slow SS fast FF typical TT}
if {$level ni {acc_slice acc_top}} {
    fail "LEVEL is '$level', not acc_slice or acc_top"
}
if {![dict exists $corner_tags $corner]} {
    fail "CORNER is '$corner', not slow, fast or typical"
}
if {![info exists mode]} {
    set mode [setting MODE ""]
}
if {$mode ni {func shift}} {
    fail "MODE is '$mode', not func or shift"
}

# INPUTS
# Each level's final netlist and its parasitics for the corner. At the top the slice's netlist is linked
# under every slice instance and its parasitics are read once for each.
set netlist [setting NETLIST [file join $build_dir $level 6_final.v]]
set spef [setting SPEF [file join $build_dir $level 6_final.$corner.spef]]
set constraints [file join $repo_dir constraints $level.$mode.sdc]
set inputs [list $netlist $spef $constraints]
if {$level eq "acc_top"} {
    set slice_netlist [setting SLICE_NETLIST [file join $build_dir acc_slice 6_final.v]]
    set slice_spef [setting SLICE_SPEF [file join $build_dir acc_slice 6_final.$corner.spef]]
    lappend inputs $slice_netlist $slice_spef
}

# SIGN-OFF'S PARASITICS
# SPEF_DIR names the output folder of a sign-off run that extracted the level, and SLICE_SPEF_DIR the slice's,
# whose extraction then replaces the flow's. The top takes both or neither, since a figure on the flow's
# extraction of one level and sign-off's of the other belongs to no layout as either reads it.
set spef_dir [setting SPEF_DIR ""]
set slice_spef_dir [setting SLICE_SPEF_DIR ""]
if {$level eq "acc_top" && ($spef_dir eq "") != ($slice_spef_dir eq "")} {
    fail "$level $corner: SPEF_DIR is '$spef_dir' and SLICE_SPEF_DIR '$slice_spef_dir', so one level would keep the flow's parasitics"
}
if {$spef_dir ne ""} {
    set spef [file join $spef_dir parasitics [dict get $corner_tags $corner].spef]
    lset inputs 1 $spef
    if {$level eq "acc_top"} {
        set slice_spef [file join $slice_spef_dir parasitics [dict get $corner_tags $corner].spef]
        lset inputs 4 $slice_spef
    }
}

set tag [dict get $corner_tags $corner]
set lib_dir [file join $platform_dir lib NLDM]
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}

# The SRAMs have a typical view only, which is read at every corner.
set typical_only {fakeram7_64x256 fakeram7_2048x39}
foreach sram $typical_only {
    lappend libraries $lib_dir/$sram.lib
}

foreach path [concat $inputs $libraries] {
    if {![file readable $path]} {
        fail "$level $corner: cannot read $path"
    }
}

# LIBRARIES
# Standard cells come first, so the session's units are ps and fF as in the constraints.
foreach library $libraries {
    read_liberty $library
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    fail "$level $corner: the session's time unit is [sta::unit_scale time] s, not 1 ps"
}

# NETLISTS
read_verilog $netlist
if {$level eq "acc_top"} {
    read_verilog $slice_netlist
}
if {[catch {link_design $level} message]} {
    fail "$level $corner: cannot link $level: $message"
}

# A cell that no library or netlist defines becomes an empty black box, which would hide its paths and sinks.
set missing {}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
foreach name [lsort -unique [lmap cell $leaves { get_property $cell ref_name }]] {
    if {![llength [get_lib_cells -quiet */$name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "$level $corner: no library cell or module for [join $missing {, }]"
}

set slices {}
if {$level eq "acc_top"} {
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == acc_slice" *] { get_full_name $cell }]]
    if {![llength $slices]} {
        fail "acc_top $corner: the netlist has no acc_slice instance"
    }
    foreach slice $slices {
        if {![llength [get_cells -quiet $slice/*]]} {
            fail "acc_top $corner: $slice is empty, so the slice netlist did not link"
        }
    }
}

# PARASITICS
# A SPEF that names a pin the netlist lacks belongs to another layout, so every warning while reading it fails.
proc read_parasitics {path {instance ""}} {
    set command [list read_spef $path]
    if {$instance ne ""} {
        set command [list read_spef -path $instance $path]
    }
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set output [sta::redirect_string_end]
    if {$status} {
        fail "$::level $::corner: cannot read $path: $message"
    }
    set warnings [lsearch -all -inline -regexp [split $output \n] {^(Warning|Error)}]
    if {[llength $warnings]} {
        fail "$::level $::corner: [llength $warnings] warnings reading $path, the first: [lindex $warnings 0]"
    }
}

read_parasitics $spef
foreach slice $slices {
    read_parasitics $slice_spef $slice
}

# A driver without parasitics would be timed with no wire. Outputs that drive nothing have no net in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "$level $corner: cannot read the annotation report line '$name'"
    }
    if {$net ne "NULL" && [llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "$level $corner: [llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
}
puts "$check $level $corner: [llength $leaves] cells, [llength $slices] slices, parasitics from $spef"
