# Codec slice partition: one hardened block, placed four times at the top.
kind = "block"
kit = "asap7"
cells = 140000                      # twice the 70,000-cell estimate, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.5                   # the slice's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709                   # 1.41 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 232.8 x 165.0 um, 56% starting utilization
min = 38380.0
max = 38450.0
