include = "signoff/cc_engine.limits.toml"
name = "cc_engine-slot-$final"
design = "design.json"

# The chip floorplan holds the slot of release 1.0. A revision's final layout
# (final = eco for the base, drop_eco for the drop) is compared with release
# 1.0's base layout, which make release-1.0-layout rebuilds from its commit.
[vars]
final = "eco"
slot = "build/release_1_0/layout/6_final.def"

[files]
def = "build/flow/results/asap7/cc_engine/$final/6_final.def"

[frozen]
start = "$slot"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 takes the slot of release 1.0 in the chip floorplan, so its ports, pin shapes, pin order and outline stay"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]
