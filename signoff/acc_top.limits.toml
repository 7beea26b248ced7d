# Codec top: dispatch, size table, AXI4 master and register port, with four slices.
kind = "block"
kit = "asap7"
cells = 60000                       # twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 3.0

[timing]
max_delay_ns = 0.709                # bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709                   # 1.41 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "npu_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]               # of reg_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]             # tester timing at the shift clock
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "spill_tile_cycles_at_32_lanes"
value = "bench_spill_tile_cycles * bench_lanes / 32"
max = 32.0

[[goal]]
figure = "reload_tile_cycles_at_32_lanes"
value = "bench_reload_tile_cycles * bench_lanes / 32"
max = 32.0

[[goal]]
figure = "bench_reload_ar_cycles"
max = 7

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 1026 x 513 um, 2:1, four slices in a row
min = 525800.0
max = 526900.0
