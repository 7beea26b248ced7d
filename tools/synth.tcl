set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the standard cells (ps, fF) come before the SRAMs (ns, pF).
read_liberty {*}$::env(SYNTH_LIBERTY)
if {$::env(SYNTH_MACRO_LIBERTY) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBERTY)
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_CELL_LEF)
flow_source $::env(SYNTH_WIRE_RC)

# CELLS
# Layout swaps every DFFHQN for its scan twin SDFH, so no flop without such a twin may be chosen (DFFHQx4 among
# them), and no scan flop either. Weak cells stay out as in the platform, and latches have no use here.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
}

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones stay, so that the netlist pairs
# register by register with the RTL and with the layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# SOURCES
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so ports and registers are timed here on
# clocks without a tree. Left to its estimate, synthesis would take the tree's depth out of every port's budget.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# Every clock gate of the RTL stays, also one whose enable synthesis could prove constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth.stages

# REPORTS
report_results > $out/1_synth.results.rpt
report_cell_usage > $out/1_synth.cells.rpt
report_estimate -path_count 4 > $out/1_synth.estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/1_synth.paths.rpt
report_check_types > $out/1_synth.electrical.rpt
write_register_record $out/1_synth.registers.tsv

# THRESHOLD VOLTAGE MIX
# The specification allows at most 35% of the cells in SLVT.
set count [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count other
  }
}
set total 0
foreach number [dict values $count] {
  incr total $number
}
set report [open $out/1_synth.vt.rpt w]
dict for {flavour number} $count {
  puts $report [format "%-6s %8d %6.1f%%" $flavour $number [expr {100.0 * $number / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
set slvt [expr {100.0 * [dict get $count SL] / max($total, 1)}]

write_netlist $out/1_synth.v

if {$slvt > 35.0} {
  puts stderr [format "ERROR: %.1f%% of the cells are SLVT, over the limit of 35%%" $slvt]
  exit 1
}
