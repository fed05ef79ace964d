include = "signoff/smr.limits.toml"
design = "design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/smr/synth.v"
def = "build/smr/final.def"
gds = "build/smr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["s_axi_bvalid", "s_axi_rvalid"]
modes = ["func", "shift"]
reason = "the raw AXI reset gates the two AXI valid outputs through one AND each, so that both are low while the port is low; no register samples it on this path"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by the two flops of smr_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain members and load their scan data pins, so the reset ports stay idle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a scan chain passes from the axi_clk flops to the clk flops"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
