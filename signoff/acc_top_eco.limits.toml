# Port budgets of the revision with AXI4 on the east edge, which the NPU clusters' grown port logic and the moved
# NoC bridge set. Included ahead of the top's locked limits, so that these entries are the first to match.

[[timing.port]]
name = "npu_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
