ECO on the routed database
==========================

The ECO stage (``make eco``) opens the routed database of route-4 with the
extracted parasitics of the final report, makes its changes with the other
cells locked, destroys the wires of every net whose pins were added, moved
or resized, routes them again incrementally, refills the rows and writes the
patched database as the ``eco`` variant of the flow, whose final report,
DEF and GDS are the ones signed off. On route-4 it had no setup, slew or
load violation to mend. Thirteen endpoints at the fast corner were under the
flow's 5 ps hold margin, the worst at +1.6 ps (an AXI input port into
``u_axi_slave``), and the ``axi_clk`` registers arrived 35 ps after the
``clk`` registers that they exchange data with.

Hold margin (runs eco-1 and eco-2)
----------------------------------

The first script repaired hold with the flow's own repair at a 5 ps margin.
It found the 13 endpoints, then inserted 1,231 hold buffers and resized 339
cells, because it also pads endpoints that meet the margin. 3,034 nets were
routed again:

::

  [INFO RSZ-0046] Found 13 endpoints with hold violations.
  [INFO RSZ-0132] Resized 339 instances.
  [INFO RSZ-0032] Inserted 1231 hold buffers.
  [WARNING GRT-1347] This repair removed the detailed wires of 1230 net(s) ...

The script now puts one BUFx2 in front of each endpoint pin under the margin,
round by round, and repairs setup only where it fails. On the same database
that took 13 buffers and 26 nets. The sign-off run on eco-2 (signoff-3)
passed every check but the record of the sign-off figures, which has no row
yet, with hold at the fast corner at +4.2 ps.

axi_clk balance (run eco-3)
---------------------------

The clock tree stage balances ``axi_clk`` against ``clk`` at their crossing
registers on estimated wires. Routing made the large ``clk`` tree about
30 ps shorter than its estimate and the small ``axi_clk`` tree hardly
shorter, so after routing the ``axi_clk`` crossing registers arrived 35 ps
late at the slow corner. The ECO now measures that gap on the extracted
wires and takes out the delay buffers at the ``axi_clk`` port while that
narrows it. One buffer came out, and the hold repair that follows needed
6 buffers.

=========================================  =========  =========  =========
Figure (flow extraction)                   route-4    eco-2      eco-3
=========================================  =========  =========  =========
setup WNS, slow corner, ps                 +27.8      +27.8      +27.8
hold WNS, slow corner, ps                  +11.7      +17.8      +18.8
hold WNS, fast corner, ps                  +1.6       +5.0       +5.0
endpoints under 5 ps of hold               13         0          0
axi_clk after clk at the crossing, slow    35.3                  11.3
axi_clk after clk at the crossing, fast                          6.3
cells added, resized or moved                         13         6
nets routed again                                     26         13
router violations                          0          0          0
cell area, um2                             8,085.7    8,086.6    8,086.0
utilization                                50.6%      50.6%      50.6%
=========================================  =========  =========  =========

The SRAM clock lead after eco-3, by the project's clock report on the
extracted wires against each SRAM's earliest input register, is 101.5 to
118.2 ps at the slow corner and 56.9 to 70.7 ps at the fast corner. On wires
estimated from the placement the same report reads 45.9 to 63.5 ps at the
fast corner, because the estimate reads the SRAM clock branches longer than
routing makes them.

The sign-off run on eco-3 (signoff-4) passed every check but the record of
the sign-off figures, with setup at +32.1 ps at the slow corner and hold at
+4.2 ps at the fast corner. The mean clock arrivals of ``clk`` and
``axi_clk`` there are 261.8 and 263.9 ps at the slow corner and 150.5 and
151.3 ps at the fast corner. The project's own checks passed on the same
layout: the floorplan and scan targets, the threshold-voltage mix, the scan
shift through all 16 chains, the four-state check of the control outputs and
the clock report.

The same layout was signed off again with ``--record`` (signoff-5), which
wrote the main figures to the sign-off record and gave SIGNOFF PASS with 28
checks passed. Setup is +32.1 ps at the slow corner, +206.7 ps at the
typical and +274.7 ps at the fast one; hold is +16.2, +9.4 and +4.2 ps. The
clock skew is 15.5 ps, the registers on port paths lie within 6.0 ps of the
mean, the clock slew at the registers is 28.7 ps, and the static drop is
1.12% on VDD. No DRC marker outside the rules that stock blocks break was
found.
