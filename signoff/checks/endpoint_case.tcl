set check "ENDPOINTS"
source [file join [file dirname [info script]] endpoints.tcl]

proc fail {text} {
    puts "$::check FAIL $text"
    exit 1
}

# INPUTS
set netlist $::env(NETLIST)
set top $::env(TOP)
set constraints $::env(SDC)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir [file join $platform_dir lib NLDM]
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
foreach path [concat $netlist $constraints $libraries] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $top} message]} {
    fail "cannot link $top: $message"
}
set ::shift_scan_en_free $::env(SCAN_EN_FREE)
read_sdc $constraints
set_propagated_clock [all_clocks]

# COMPLETENESS
set failures [endpoint_failures {}]
foreach failure $failures {
    puts "  fail: $failure"
}
if {[llength $failures]} {
    fail "$top with shift_scan_en_free $::shift_scan_en_free: [llength $failures] failures"
}
puts "$check PASS $top with shift_scan_en_free $::shift_scan_en_free"
