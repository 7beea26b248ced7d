proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "HANDOFF SDC FAIL $text"
    exit 1
}

# SETTINGS
# STEP write finds the reference registers on the final layout and writes the hand-off SDC. STEP expect reads the
# level's constraints as sign-off does, with those registers. STEP compare reads the hand-off SDC in a session
# without the sign-off procedures, and must find the same constraints as expect.
set level [setting LEVEL ""]
set mode [setting MODE ""]
set step [setting STEP ""]
if {$level ni {acc_slice acc_top}} {
    fail "LEVEL is '$level', not acc_slice or acc_top"
}
if {$mode ni {func shift}} {
    fail "MODE is '$mode', not func or shift"
}
if {$step ni {write expect compare}} {
    fail "STEP is '$step', not write, expect or compare"
}
set label "$level $mode"

set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set layout_dir [setting LAYOUT ""]
set source_file [setting SOURCE ""]
set handoff_file [setting OUT ""]
set helper_file [setting HELPER /opt/signoff/sdc.tcl]
if {$layout_dir eq "" || $source_file eq "" || $handoff_file eq ""} {
    fail "$label: LAYOUT, SOURCE and OUT must name the layout's folder, the level's SDC and the hand-off SDC"
}
set references_file [file rootname $handoff_file].references
set source_reading [file rootname $handoff_file].source_read.sdc
set handoff_reading [file rootname $handoff_file].handoff_read.sdc
set_thread_count [setting THREADS 4]

# INPUTS
# Sign-off reads one corner a session and takes the register nearest the mean at that corner. The hand-off SDC
# names one register for all three, so the three corners are loaded together, and at_mean_arrival ranks each register
# by its largest offset from the mean over them.
set corners {slow SS typical TT fast FF}
set vt_flavors {L R SL}
set lib_dir [file join $platform_dir lib NLDM]

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_2048x39} {
    lappend lefs $platform_dir/lef/$sram.lef
}

set slice_dir [setting SLICE_OUT [file join [file dirname $layout_dir] acc_slice]]
if {$level eq "acc_top"} {
    lappend lefs [file join $slice_dir acc_slice.lef]
}

set libraries {}
foreach {corner tag} $corners {
    foreach vt $vt_flavors {
        dict lappend libraries $corner \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    dict lappend libraries $corner $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_2048x39.lib
    if {$level eq "acc_top"} {
        dict lappend libraries $corner [file join $slice_dir acc_slice_$corner.lib]
    }
}

set def_file [file join $layout_dir 6_final.def]
set inputs [concat $lefs [dict values $libraries] [list $def_file]]
switch $step {
    write {
        lappend inputs $source_file
        foreach {corner tag} $corners {
            lappend inputs [file join $layout_dir 6_final.$corner.spef]
        }
    }
    expect {
        lappend inputs $source_file $helper_file $references_file
    }
    compare {
        lappend inputs $handoff_file $source_reading
    }
}
foreach path [concat {*}$inputs] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$label: cannot read $path"
    }
}

# LAYOUT
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach library [dict get $libraries $corner] {
        read_liberty -corner $corner $library
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def_file

# The reference registers come from the parasitics. The other steps read constraints alone and need none.
if {$step eq "write"} {
    foreach {corner tag} $corners {
        read_spef -corner $corner [file join $layout_dir 6_final.$corner.spef]
    }
}

# READING
# Sign-off reads the constraints with the tree built and then propagates every clock. The timer passes no clock
# edge through a clock gate whose scan enable is held at 1, where sign-off times the registers behind it and
# counts them into the mean, so the write step reads the constraints as the flow does, with the scan enable free
# in shift.
set ::clock_tree_built 1
switch $step {
    write {
        set ::shift_scan_en_free 1
        set constraints $source_file
    }
    expect {
        set channel [open $references_file]
        set ::resolved [read $channel]
        close $channel

        # The helper is read as it is, and its at_mean_arrival then gives the registers that the write step found.
        rename ::source ::handoff_source
        proc ::source {path} {
            uplevel #0 [list ::handoff_source $path]
            if {[file normalize $path] eq [file normalize $::helper_file]} {
                proc ::at_mean_arrival {clock} {
                    dict for {variable entry} $::resolved {
                        lassign $entry name pin
                        if {$name eq $clock} {
                            return [list -clock $clock -reference_pin [get_pins $pin]]
                        }
                    }
                    error "no reference register of $clock was found on the layout"
                }
            }
        }
        set constraints $source_file
    }
    compare {
        rename ::source ::handoff_source
        proc ::source {args} {
            error "the hand-off SDC sources $args"
        }
        set constraints $handoff_file
    }
}
if {[catch {read_sdc $constraints} message]} {
    fail "$label: reading $constraints: $message"
}
set_propagated_clock [all_clocks]

if {$step eq "expect"} {
    write_sdc -digits 6 $source_reading
    puts "HANDOFF SDC $label: $source_file as sign-off reads it, in $source_reading"
    exit 0
}

# Write_sdc gives every constraint on a line of its own, with its objects by name. Comments and line breaks
# are dropped and the lines sorted, so that two readings can be compared.
proc constraints_as_read {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    return [lsort $lines]
}

if {$step eq "compare"} {
    if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
        fail "$label: the sign-off procedures were loaded while reading $handoff_file"
    }
    write_sdc -digits 6 $handoff_reading
    set expected [constraints_as_read $source_reading]
    set found [constraints_as_read $handoff_reading]
    set missing {}
    set extra {}
    foreach line $expected {
        if {[lsearch -sorted -exact $found $line] < 0} {
            lappend missing $line
        }
    }
    foreach line $found {
        if {[lsearch -sorted -exact $expected $line] < 0} {
            lappend extra $line
        }
    }
    if {[llength $missing] || [llength $extra]} {
        foreach line [lrange $missing 0 4] {
            puts "  only in the sign-off reading: $line"
        }
        foreach line [lrange $extra 0 4] {
            puts "  only in the hand-off reading: $line"
        }
        fail "$label: $handoff_file reads differently from $source_file,\
            [llength $missing] constraints only in the sign-off reading and [llength $extra] only in the hand-off one"
    }
    puts "HANDOFF SDC PASS $label: $handoff_file reads as $source_file with the sign-off procedures,\
        [llength $found] constraints"
    exit 0
}

# REFERENCE REGISTERS
# Each variable that the constraints set from at_mean_arrival holds '-clock CLOCK -reference_pin PIN' once the
# tree is measured, and '-clock CLOCK' alone before it.
set channel [open $source_file]
set source_text [read $channel]
close $channel

set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $source_text] {
    if {![info exists ::$variable]} {
        fail "$label: reading $source_file left no variable $variable"
    }
    set words [set ::$variable]
    if {![dict exists $words -reference_pin] || [dict get $words -clock] ne $clock} {
        fail "$label: at_mean_arrival $clock gave '$words', with no reference register"
    }
    set pin [dict get $words -reference_pin]
    set name [get_full_name $pin]

    # How far the register stands from the mean at each corner, for the log and the SDC's comment
    set offsets {}
    foreach {corner tag} $corners {
        set mean [mean_clock_arrival $clock $corner]
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "$label: no rising arrival of $clock at $name at $corner"
        }
        set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
        dict set offsets $corner [expr {($early + $late) / 2.0 - $edge - $mean}]
        puts [format "%s %s: mean arrival of %s at %s %.1f ps, reference %s %+.1f ps" \
                  $level $mode $clock $corner $mean $name [dict get $offsets $corner]]
    }
    dict set references $variable [list $clock $name $offsets]
}
if {![dict size $references]} {
    fail "$label: $source_file sets no port budget from at_mean_arrival"
}

# HAND-OFF TEXT
# Sign-off reads the constraints without the flow's variables, so each condition is resolved in an interpreter
# that has none, and a condition that asks for anything else stops the run. A comment sentence that names a
# resolved variable describes the flow's reading and is dropped.
set resolver [interp create -safe]
set resolved_names {}

proc resolve_condition {condition} {
    if {[catch {$::resolver eval [list expr $condition]} value] || ![string is boolean -strict $value]} {
        fail "$::label: cannot resolve the condition {$condition} as sign-off reads it"
    }
    foreach {match name} [regexp -all -inline {info exists\s+:*(?:env\()?(\w+)} $condition] {
        lappend ::resolved_names $name
    }
    return $value
}

# A flag that the constraints compute from the flow's variables, and that later conditions test
proc resolvable {condition} {
    expr {![catch {$::resolver eval [list expr $condition]} value] && [string is boolean -strict $value]}
}

proc dedent {body} {
    set lines [split [string trim $body \n] \n]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line spaces
            set indent [expr {min($indent, [string length $spaces])}]
        }
    }
    lmap line $lines { string range $line $indent end }
}

proc reference_lines {} {
    set lines [list "# PORT BUDGET REFERENCES" \
        "# The port budgets of each clock count from the clock pin of one register, the one nearest the clock's mean" \
        "# arrival at the slow, typical and fast corners of the final layout."]
    dict for {variable entry} $::references {
        lassign $entry clock name offsets
        set largest [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]]
        lappend lines [format "# The %s register stands within %.2f ps of that mean at each corner." $clock $largest]
    }
    return $lines
}

set output {}
set command ""
set number 0
foreach line [split $source_text \n] {
    incr number
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set text [string trimright $command \n]
    set command ""

    if {[string trim $text] eq ""} {
        lappend output ""
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $text -> path]} {
        if {[file normalize $path] ne [file normalize $helper_file]} {
            fail "$label: $source_file:$number sources $path, which the hand-off could not read"
        }
        lappend output {*}[reference_lines]
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $text -> variable]} {
        lassign [dict get $references $variable] clock name
        lappend output "set $variable \[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[expr\s+\{(.*)\}\]\s*$} $text -> variable condition]
              && [resolvable $condition]} {
        $resolver eval [list set $variable [resolve_condition $condition]]
        lappend resolved_names $variable
    } elseif {[regexp {^\s*if\s} $text]} {
        if {[catch {llength $text} words] || $words ni {3 5} || ($words == 5 && [lindex $text 3] ne "else")} {
            fail "$label: $source_file:$number has a condition of a form that is not resolved"
        }
        if {[resolve_condition [lindex $text 1]]} {
            lappend output {*}[dedent [lindex $text 2]]
        } elseif {$words == 5} {
            lappend output {*}[dedent [lindex $text 4]]
        } else {
            # The comment above a block that sign-off skips describes nothing in the hand-off.
            while {[llength $output] && [string match "#*" [lindex $output end]]
                   && ![regexp {^# [A-Z0-9 ,./-]+$} [lindex $output end]]} {
                set output [lrange $output 0 end-1]
            }
        }
    } else {
        lappend output {*}[split $text \n]
    }
}
interp delete $resolver

# Comment blocks, each section title a block of its own
proc filter_comments {lines names} {
    set kept {}
    set block {}
    foreach line [concat $lines [list ""]] {
        set title [regexp {^# [A-Z0-9 ,./-]+$} $line]
        if {[string match "#*" $line] && !$title} {
            lappend block $line
            continue
        }
        if {[llength $block]} {
            lappend kept {*}[filter_block $block $names]
            set block {}
        }
        lappend kept $line
    }
    lrange $kept 0 end-1
}

proc filter_block {block names} {
    set width [tcl::mathfunc::max {*}[lmap line $block { string length $line }]]
    set text [join [lmap line $block { string trim [string range $line 1 end] }] " "]
    set sentences [regexp -all -inline {[^.]+(?:\.(?=\s|$)|$)} $text]
    set kept [lmap sentence $sentences {
        set sentence [string trim $sentence]
        set named 0
        foreach name $names {
            if {[string first $name $sentence] >= 0} {
                set named 1
            }
        }
        if {$named || $sentence eq ""} continue
        set sentence
    }]
    if {[llength $kept] == [llength $sentences]} {
        return $block
    }
    set lines {}
    set line "#"
    foreach word [split [join $kept " "] " "] {
        if {[string length "$line $word"] > $width && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    if {$line ne "#"} {
        lappend lines $line
    }
    return $lines
}

set output [filter_comments $output [lsort -unique $resolved_names]]
while {[llength $output] && [lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
}
set handoff_text [join $output \n]\n

# Nothing of the sign-off procedures or the flow's switches may remain.
foreach {pattern what} {
    {(^|\s|\[)source\s}                  "a source command"
    {at_mean_arrival|mean_clock_arrival} "a sign-off procedure"
    {clock_arrival::}                    "a sign-off procedure"
    {/opt/signoff}                       "the sign-off installation"
    {(^|\n)\s*if\s}                      "a condition"
    {info\s+exists|::env}                "a flow variable"
} {
    if {[regexp -line $pattern $handoff_text]} {
        fail "$label: the hand-off text still holds $what"
    }
}

file mkdir [file dirname $handoff_file]
set channel [open $references_file w]
puts $channel $references
close $channel
set channel [open $handoff_file.new w]
puts -nonewline $channel $handoff_text
close $channel
file rename -force $handoff_file.new $handoff_file
dict for {variable entry} $references {
    lassign $entry clock name
    puts "HANDOFF SDC $label: budgets on $clock count from $name"
}
puts "HANDOFF SDC $label: written to $handoff_file"
