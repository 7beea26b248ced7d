# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# As in the levels' shift constraints, scan_en is held at 1 unless the session sets shift_scan_en_free.
if {![info exists ::shift_scan_en_free] || !$::shift_scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# TESTER TIMING
set_input_delay -clock core_clk -max 2000 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0 [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 2000 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
