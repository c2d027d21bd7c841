include = "signoff/cc_engine_wide.limits.toml"
design = "build/wide/src/design.json"
# axi_clk is clk divided by two, rising edges in phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/wide/synth/cc_engine.v"
def = "build/flow/results/asap7/cc_engine/wide_eco/6_final.def"
gds = "build/flow/results/asap7/cc_engine/wide_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[frozen]
start = "build/wide/slot/base_slot.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["core"]
reason = "the derivative takes the slot of the signed-off base revision with its die and pins; the start is the base's final layout without its SRAMs (make writes it with scripts/slot_def), since the derivative's views hold no fakeram_256x64; the core that the check takes from the rows rises from 66.96 um to 111.24 um, because the derivative's rows run up the bank columns where the base's SRAM row leaves none, while the core area of the flow is the base's"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk domains; transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["ack_desc[163]", "ack_desc[164]", "ack_desc[165]", "ack_desc[167]", "ack_desc[168]", "ack_desc[169]", "ack_desc[170]", "ack_desc[171]", "ack_desc[172]", "ack_desc[173]", "ack_desc[174]", "ack_desc[175]", "ack_desc[176]", "ack_desc[177]", "ack_desc[178]", "ack_desc[179]", "ack_desc[180]", "ack_desc[181]", "ack_desc[182]", "ack_desc[183]", "ack_desc[184]", "ack_desc[185]", "ack_desc[186]", "ack_desc[187]", "ack_desc[188]", "ack_desc[189]", "ack_desc[190]", "ack_desc[191]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "the interface ignores the traffic class in the base revision, the reserved descriptor bits, the byte-address bits [1:0], and data bits and the byte enable above every register's width"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
