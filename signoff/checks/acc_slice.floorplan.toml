# OUTLINE
# The width follows the synthesized cell area at 56%, so only the height is fixed by the SRAM columns.
die_height_um = 164.97

# UTILIZATION
# Standard cells after scan insertion and before the tree, over the core less the SRAMs.
utilization_pct = [55.0, 57.0]
utilization_skip_masters = ["TAPCELL*", "FILLER*", "DECAP*"]

# MACROS
macro_masters = ["fakeram7_64x256"]
macro_count = 6
macro_keepout_um = [2.0, 1.0]

# LAYERS
top_layer = "M6"

# SCAN
scan_masters = ["SDFH*"]
plain_flop_masters = ["DFF*", "DHL*", "DLL*"]
plain_flop_instances = []

# MACRO PLACES
# West column mirrored and east column upright, so that both face the logic between them with their pins.
[[macro_rules]]
instance = "*u_staging.g_bank*[01]*"
side = "west"
orient = ["MY"]

[[macro_rules]]
instance = "*u_staging.g_bank*[23]*"
side = "east"
orient = ["R0"]

[[macro_rules]]
instance = "*u_block_buffer.g_sram*[0]*"
side = "west"
orient = ["MY"]

[[macro_rules]]
instance = "*u_block_buffer.g_sram*[1]*"
side = "east"
orient = ["R0"]

# Staging SRAMs in the lower two places of each column, the lowest about 12 um above the south edge, and the
# block-buffer SRAMs on top.
[[macro_rules]]
instance = "*u_staging.g_bank*[02]*"
y_range_um = [11.0, 61.0]

[[macro_rules]]
instance = "*u_staging.g_bank*[13]*"
y_range_um = [58.0, 110.0]

[[macro_rules]]
instance = "*u_block_buffer.g_sram*"
y_range_um = [105.0, 164.97]

# PINS
[[pin_rules]]
names = ["sp_*", "rl_*"]
edges = ["south"]
layers = ["M3", "M5"]

[[pin_rules]]
names = ["cw_*", "cr_*", "core_rst_n", "scan_*"]
edges = ["north"]

# Clock at the centre of the north edge
[[pin_rules]]
names = ["core_clk"]
edges = ["north"]
x_centre_tolerance_um = 1.0

# FLOW SETTINGS
[settings]
utilization = "[expr {[setting UTILIZATION 56] / 100.0}]"
south_clearance = "[snap 12.0 $y_step]"
top_layer = "[dict get {acc_slice M6 acc_top M7} $level]"
