# CLOCK
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds the scan enable low, so the scan multiplexers pass the data inputs.
set_case_analysis 0 [get_ports scan_en]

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

# SLICE BOUNDARY
# The top takes 60% of the period on each crossing, and every slice port is registered at the slice edge.
set boundary 425

# Every input comes from a top register, whose clock-to-output alone exceeds 30 ps at the fast corner. Hold
# beyond that is the top's to repair, where there is room; padded inside the slice against 0 ps, the inputs'
# hold cells took the whole setup window at the slow corner.
set earliest 30

set_input_delay {*}$core -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$core -min $earliest [all_inputs -no_clocks]
set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
