include = "signoff/cc_engine.limits.toml"
design = "design.json"
# axi_clk is clk divided by two, rising edges in phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/cc_engine.v"
def = "build/flow/results/asap7/cc_engine/base/6_final.def"
gds = "build/flow/results/asap7/cc_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk domains; transparent while the clock is low"
