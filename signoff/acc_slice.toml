include = "signoff/acc_slice.limits.toml"
design = "designs/acc_slice.json"
# The timing audit of a 70,000-cell slice ran past three times the default time-out on a busy machine.
patience = 6

[files]
synth = "build/acc_slice/1_synth.v"
def = "build/acc_slice/6_final.def"
gds = "build/acc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# slice port budgets: the top takes 60% of the period on every crossing, and its registers give every input
# at least 30 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
