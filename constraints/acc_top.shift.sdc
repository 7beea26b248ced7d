# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds both scan controls high, so every scan flop loads its scan input and every clock gate is open.
# The flow's timer passes no clock edge through a clock gate whose scan enable is held at 1, and would leave every
# register behind a gate untimed, so the flow and the flat check set shift_scan_en_free before reading this file:
# the scan enable then stays free and both the scan and the data inputs of every flop are timed.
set_case_analysis 1 [get_ports scan_mode]
set scan_en_free [expr {[info exists ::shift_scan_en_free] && $::shift_scan_en_free}]
if {!$scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The size-table SRAMs have a typical view only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# TESTER TIMING
# In shift the tester drives and strobes every port with 20% of the shift period outside.

# NPU STREAMS
set npu_inputs [get_ports -filter "direction == input" npu_*]
set npu_outputs [get_ports -filter "direction == output" npu_*]
set_input_delay {*}$core -max 2000 $npu_inputs
set_input_delay {*}$core -min 0 $npu_inputs
set_output_delay {*}$core -max 2000 $npu_outputs
set_output_delay {*}$core -min 0 $npu_outputs

# AXI4 MASTER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 2000 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 2000 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# REGISTER PORT
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$register -max 2000 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set_output_delay {*}$register -max 2000 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# SCAN PORTS
# Chains 0 to 34 shift on core_clk and chain 35 on reg_clk.
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set_input_delay {*}$register -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]

# RESETS
# In scan mode each reset follows its pin around the synchroniser, so the tester drives it like any other input.
set_input_delay {*}$core -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$register -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# REGISTER PORT CROSSING
# The request crosses into core_clk through a two-flop synchroniser, and the address, write enable and write data that it qualifies are held in reg_clk flops while it is high. The functional core period of 709 ps bounds their skew against the request, without clock latency.
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge crosses back into reg_clk through a two-flop synchroniser, and the read data that it qualifies is held in core_clk flops while it is high. The same bound of 709 ps holds it.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks have no phase relation, so hold between them is not checked, and the synchronisers and the held data make the crossing safe.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# As above for the acknowledge and read data towards reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# A free scan enable also reaches chain 35's flops on reg_clk, so it is driven against both clocks. It is static
# through a shift, so the handshake's bound of 709 ps does not apply to it between the clocks.
if {$scan_en_free} {
  set_input_delay {*}$register -max 2000 -add_delay [get_ports scan_en]
  set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
