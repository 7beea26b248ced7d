set level acc_slice

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir [setting OUT [file join $repo_dir build $level]]
set sdc_file [setting SDC [file join $repo_dir constraints $level.func.sdc]]
set_thread_count [setting THREADS 4]

# One corner a session: with several corners loaded, every view would take the slow corner's clock-to-output.
set corner [setting CORNER ""]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
    error "CORNER is '$corner', not slow, typical or fast"
}
set tag [dict get $corner_tags $corner]

# LIBERTY
# Standard cells first, because the first library sets the command units (ps, fF). The SRAM has a typical
# view only.
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/$lib
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib

read_db [setting IN [file join $out_dir 6_final.odb]]

# CONSTRAINTS
# The view is written without the input driver, which would otherwise count into every arc. Port budgets count
# from the tree's mean arrival, so the parasitics come first; they are read again after the constraints because
# a load set after them is timed wrongly until then.
set spef [file join $out_dir 6_final.$corner.spef]
read_spef $spef
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name ${level}_$corner [file join $out_dir ${level}_$corner.lib]

set lef [setting LEF ""]
if {$lef ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef
}
