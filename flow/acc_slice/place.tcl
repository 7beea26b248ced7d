set level acc_slice
source [file join [file dirname [info script]] .. common.tcl]

read_stage 2_floorplan

# GLOBAL PLACEMENT
# Below the default 0.7 because the pack and unpack networks are wire-bound; the cells then spread over the
# whole logic area between the SRAM columns.
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY 0.64]

hook POST_GLOBAL_PLACE_TCL

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_tie_fanout -separation 0.5
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# TRIAL ROUTE
check_routability -report_file [file join $out_dir 3_place.congestion.rpt]

estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
