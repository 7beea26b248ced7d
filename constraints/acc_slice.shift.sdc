# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift holds the scan enable high, so every scan flop loads its scan input and every clock gate is open.
# The flow's timer passes no clock edge through a clock gate whose scan enable is held at 1, and would leave every
# register behind a gate untimed, so the flow and the flat check set shift_scan_en_free before reading this file:
# the scan enable then stays free and both the scan and the data inputs of every flop are timed.
if {![info exists ::shift_scan_en_free] || !$::shift_scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT ELECTRICAL
# Timing views are written without the driver, which would otherwise count into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# TESTER TIMING
# In shift every slice port keeps 20% of the shift period outside, as the ports of the top do.
set boundary 2000

# As in the functional mode, the top's registers give every input at least 30 ps.
set earliest 30

set_input_delay {*}$core -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$core -min $earliest [all_inputs -no_clocks]
set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
