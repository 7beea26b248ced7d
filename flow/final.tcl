set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {acc_slice acc_top}} {
    error "LEVEL is '$level', not acc_slice or acc_top"
}
source [file join [file dirname [info script]] common.tcl]

read_db [setting IN [file join $out_dir 5_route.odb]]

# FILL
filler_placement $filler_masters
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 6_final

# NETLIST
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $out_dir 6_final.v]

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics. Extraction stops on an open
# or a short.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef [file join $out_dir 6_final.$corner.spef]
}
