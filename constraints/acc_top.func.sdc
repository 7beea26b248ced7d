# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both scan controls low, so the scan multiplexers pass the data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The size-table SRAMs have a typical view only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# PORT ELECTRICAL
# Timing views are written without the driver, so that it cannot count into the arcs of a view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# NPU STREAMS
set npu_inputs [get_ports -filter "direction == input" npu_*]
set npu_outputs [get_ports -filter "direction == output" npu_*]
set_input_delay {*}$core -max 320 $npu_inputs
set_input_delay {*}$core -min 0 $npu_inputs
set_output_delay {*}$core -max 320 $npu_outputs
set_output_delay {*}$core -min 0 $npu_outputs

# AXI4 MASTER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 285 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 285 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# REGISTER PORT
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$register -max 2000 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set_output_delay {*}$register -max 2000 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# SCAN PORTS
# Chains 0 to 34 shift on core_clk and chain 35 on reg_clk, each port with 20% of its clock's period outside.
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 142 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 142 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set_input_delay {*}$register -max 1000 [get_ports {scan_in[35]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register -max 1000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]

# RESETS
# Each reset gets an input delay on its own clock, so that every register it reaches has a clock, and the bound below takes the place of that clock's check.
# The delay counts from the clock's edge at the port, not from the tree's mean arrival like the data ports' budgets, because the bound ignores clock latency and would otherwise take the whole tree as path delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Both resets assert asynchronously, so the path from each pin is bounded to the functional core period of 709 ps rather than timed to a clock edge.
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The resets have no phase relation to either clock, so hold from their pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# REGISTER PORT CROSSING
# The request crosses into core_clk through a two-flop synchroniser, and the address, write enable and write data that it qualifies are held in reg_clk flops while it is high. The functional core period of 709 ps bounds their skew against the request, without clock latency.
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge crosses back into reg_clk through a two-flop synchroniser, and the read data that it qualifies is held in core_clk flops while it is high. The same bound of 709 ps holds it.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks have no phase relation, so hold between them is not checked, and the synchronisers and the held data make the crossing safe.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# As above for the acknowledge and read data towards reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
