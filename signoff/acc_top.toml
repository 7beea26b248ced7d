include = "signoff/acc_top.limits.toml"
design = "design.json"

[files]
synth = "build/acc_top/1_synth.v"
def = "build/acc_top/6_final.def"
gds = "build/acc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_top.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "acc_slice"
lef = "build/acc_slice/acc_slice.lef"
gds = "build/acc_slice/6_final.gds"
lib = { slow = "build/acc_slice/acc_slice_slow.lib", typical = "build/acc_slice/acc_slice_typical.lib", fast = "build/acc_slice/acc_slice_fast.lib" }
report = "build/signoff/acc_slice/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised by two flops in its own domain"
