include = ["signoff/acc_top_eco.limits.toml", "signoff/acc_top.limits.toml"]
design = "design.json"
# As the base's: the clocks item's timing audit of the top ran past the default time-out of 60 minutes.
patience = 9

# -D func_sdc=constraints/acc_top.func.sdc times the revision against the base's budgets, which the port targets
# of signoff/acc_top_eco.limits.toml, included first, must refuse
[vars]
func_sdc = "eco/acc_top.func.sdc"

[files]
synth = "build/acc_top/1_synth.v"
def = "build/acc_top_eco/6_final.def"
gds = "build/acc_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["eco/acc_top.shift.sdc"]

# the revision is a script on the base's final top: only the AXI4 pins move, and the clock tree, the ports and the
# outline stay; the logic changes only by buffers and sizes
[frozen]
start = "build/acc_top/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the revision with AXI4 on the east edge keeps the base's clock tree, ports, outline and logic"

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
hold = { scan_en = 0, scan_mode = 0, "u_slice1/scan_in*" = 0, "u_slice2/scan_in*" = 0, "u_slice3/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement. Chains 8 to 31 pass top flops on the way from their ports, so the scan inputs of u_slice1, u_slice2 and u_slice3 are fed by those flops and not by the ports as in the RTL. With scan_en at 0 a slice's scan flops ignore these pins, as the slice's own proof shows, so they are held at 0 for the comparison. Chains 0 to 7 run straight to u_slice0, whose scan inputs stay compared"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised by two flops in its own domain, and reg_rst_n also by two flops in core_clk, where it holds off register requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_reload_side.u_csr_frontend.xfer_request", "u_reload_side.u_register_file.xfer_ack"]
reason = "four-phase request and acknowledge of the register port, each through two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reload_side.u_csr_frontend.xfer_write", "u_reload_side.u_csr_frontend.xfer_address", "u_reload_side.u_csr_frontend.xfer_wdata"]
to = ["u_reload_side.u_register_file.access_write", "u_reload_side.u_register_file.access_index", "u_reload_side.u_register_file.access_data"]
reason = "held in reg_clk flops while the request is high, and taken in core_clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reload_side.u_register_file.xfer_rdata"]
to = ["u_reload_side.u_csr_frontend.csr_rdata"]
reason = "held in core_clk flops while the acknowledge is high, and taken in reg_clk only after the synchronised acknowledge"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits are not decoded"
