proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The base and the revision share this script, and LEVEL names the views.
set level [setting LEVEL acc_top]
set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir [setting OUT [file join $repo_dir build $level]]
set sdc_file [setting SDC [file join $repo_dir constraints acc_top.func.sdc]]
set_thread_count [setting THREADS 4]

# One corner a session: with several corners loaded, every view would take the slow corner's clock-to-output.
set corner [setting CORNER ""]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
    error "CORNER is '$corner', not slow, typical or fast"
}
set tag [dict get $corner_tags $corner]

# LIBERTY
# Standard cells first, because the first library sets the command units (ps, fF). The size-table SRAM has a
# typical view only. The slices are timed by their own view at the same corner, from the slice's folder beside
# this level's.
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
read_liberty $lib_dir/fakeram7_2048x39.lib

set slice_dir [setting SLICE_OUT [file join [file dirname $out_dir] acc_slice]]
set slice_lib [file join $slice_dir acc_slice_$corner.lib]
if {![file exists $slice_lib]} {
    error "no $corner view of acc_slice at $slice_lib"
}
read_liberty $slice_lib

read_db [setting IN [file join $out_dir 6_final.odb]]

# CONSTRAINTS
# As for the slice, the input driver is left out, and the parasitics are read before the constraints for the port
# budgets' mean arrival and again after them for the output loads.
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
