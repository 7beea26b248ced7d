# OUTLINE
# A 2:1 rectangle whose width follows the four slices, the channels between them and the side strips.
aspect = 2.0

# MACROS
macro_masters = ["acc_slice", "fakeram7_2048x39"]
macro_count = 6
macro_keepout_um = [0.8, 1.0]

# Plain channels between the slices
max_channel_um = 10.0
channel_master = "acc_slice"

# LAYERS
top_layer = "M7"

# SCAN
# Only the first stage of each synchroniser stays a plain flop.
scan_masters = ["SDFH*"]
plain_flop_masters = ["DFF*", "DHL*", "DLL*"]
plain_flop_instances = ["*sync.meta*", "u_core_reset.meta*", "*u_front_end_reset.meta*"]

# MACRO PLACES
# Slices in a row above the 153-um south band, y 153 to 319 um, and the table SRAMs in the north band above them.
[[macro_rules]]
instance = "u_slice*"
orient = ["R0"]
y_range_um = [153.0, 319.0]

[[macro_rules]]
instance = "*u_size_table*"
min_y_um = 319.0

# PINS
[[pin_rules]]
names = ["npu_*"]
edges = ["south"]
layers = ["M3", "M5"]

# AXI4 on the east half of the north edge
[[pin_rules]]
names = ["axi_*"]
edges = ["north"]
x_fraction = [0.5, 1.0]

[[pin_rules]]
names = ["csr_*", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_*"]
edges = ["west"]

# FLOW SETTINGS
[settings]
channel = "[snap 8.0 $x_step]"
top_layer = "[dict get {acc_slice M6 acc_top M7} $level]"
