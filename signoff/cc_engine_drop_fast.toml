# the final RTL drop at the 1.125 GHz speed grade: the drop's sources and
# function at the grade's clocks, in the base's slot with the base's pins
include = "signoff/cc_engine_drop_fast.limits.toml"
design = "build/drop_fast/design.json"
# axi_clk is clk divided by two, rising edges in phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/drop_fast/synth/cc_engine.v"
def = "build/flow/results/asap7/cc_engine/drop_fast_eco/6_final.def"
gds = "build/flow/results/asap7/cc_engine/drop_fast_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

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

[frozen]
start = "build/flow/results/asap7/cc_engine/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop's speed grade takes the base revision's slot in the chip floorplan, so it is laid out in the outline and with the pins of the base's final layout, which is the start"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk domains; transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["ack_desc[167]", "ack_desc[168]", "ack_desc[169]", "ack_desc[170]", "ack_desc[171]", "ack_desc[172]", "ack_desc[173]", "ack_desc[174]", "ack_desc[175]", "ack_desc[176]", "ack_desc[177]", "ack_desc[178]", "ack_desc[179]", "ack_desc[180]", "ack_desc[181]", "ack_desc[182]", "ack_desc[183]", "ack_desc[184]", "ack_desc[185]", "ack_desc[186]", "ack_desc[187]", "ack_desc[188]", "ack_desc[189]", "ack_desc[190]", "ack_desc[191]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "the interface ignores the reserved descriptor bits, the byte-address bits [1:0], and data bits and the byte enable above every register's width"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
