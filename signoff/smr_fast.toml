include = ["signoff/smr_fast.limits.toml", "signoff/smr.power.toml"]
design = "design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/smr/synth.v"
def = "build/smr/eco.def"
gds = "build/smr/eco.gds"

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
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by the two flops of smr_reset_sync in its own domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a scan chain passes from the axi_clk flops to the clk flops"

[[allow]]
what = "unread_input"
names = ["map_data[108]", "map_data[109]", "map_data[110]", "map_data[111]", "map_data[112]", "map_data[113]", "map_data[114]", "map_data[115]", "map_data[116]", "map_data[117]", "map_data[118]", "map_data[119]", "map_data[120]", "map_data[121]", "map_data[122]", "map_data[123]", "map_data[124]", "map_data[125]", "map_data[126]", "pt_data[60]", "pt_data[61]"]
reason = "reserved bits of the map word and the point word, which the interface specification says the block ignores"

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

[[goal]]
figure = "power_mw"
max = 72.0

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[rebuilt]]
committed = "views/smr.lef"
built = "build/smr/views/smr.lef"

[[rebuilt]]
committed = "views/smr_*.lib"
built = "build/smr/views/smr_*.lib"

[[rebuilt]]
committed = "views/smr_*.sdc"
built = "build/smr/views/smr_*.sdc"
