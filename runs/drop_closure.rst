Final RTL drop in the frozen outline
====================================

The final RTL drop was synthesized from the base sources with the patches of ``eco/drop`` applied (``make drop-sources``) and laid out by the base's flow scripts with the drop's settings file (``flow/drop.mk``) in the base's outline, pins, SRAM row and power grid. Each stage below is a run of the drop's make targets at commit 0d9d54f (placement, run drop-place-1) and 7076ef6 (the clock tree to the ECO, run drop-1, after the restitch fix recorded in the hold repair record).

Synthesis
---------

Both revisions were synthesized by the same script with the same settings.

==========================================  ============  ============  ==========
Figure                                      base          drop          change
==========================================  ============  ============  ==========
cells, synthesis report (SRAMs included)    42,836        44,596        +1,760, +4.1%
cells without the SRAMs, sign-off figure    42,824        44,584        +1,760, +4.1%
registers                                   11,335        12,005        +670
clock gates                                 66            143           +77
cell area, um2                              14,902        15,239        +337, +2.3%
SLVT share at synthesis                     6.3%          6.6%
==========================================  ============  ============  ==========

The 670 registers are the 560 of profiles 1 to 7, the 80 selected parameters, the 24 of the class pipeline and 6 that hold the class in the skid buffer and the descriptor register. The requirements expected about 8% more logic. The drop's plan estimated about 2,500 cells (6%) from the registers and multiplexers, and synthesis gave 1,760. The drop was neither padded nor cut.

Placement and trial global route (run drop-place-1)
---------------------------------------------------

The drop's settings ask for a placement density of 0.54, and global placement raised it to its smallest uniform density, as it did for the base:

::

  [WARNING GPL-0302] Target density 0.5400 is too low for the available free area.
  Automatically adjusting to uniform density 0.5600.

After placement and repair, the worst setup slack was +20.8 ps on ``clk`` and +216.9 ps on ``axi_clk`` at the slow corner, with placement estimates. Utilization of the placed design was 51.0%. The trial global route of the placed design (``make drop-groute-trial``) had no gcell edge over capacity on any layer:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              459880        151971           33.05%             0 /  0 /  0
  M6              454320        103358           22.75%             0 /  0 /  0
  Total          2957463        581572           19.66%             0 /  0 /  0

The placed pins (the DEF's PINS section), the die, the core and the SRAM placements are those of the base, and the drop's placed netlist was proved equal to the drop's RTL by the equivalence check.

Clock tree, routing and ECO (run drop-1)
----------------------------------------

The chains were stitched again in the order of the clock tree, 16 chains of 750 or 751 flops, with one lockup latch:

::

  [INFO FLW-0943] 12005 flops in 16 chains, 1 lockup latches, 11548 of 11989 shift paths within one leaf net

==================================================  =============  =============
Figure                                              base (hold-3)  drop (drop-1)
==================================================  =============  =============
hold buffers after the clock tree                   504            625
hold buffers at global route                        37             14
hold buffers in the ECO                             16             20
global-route edges over adjusted capacity           2              2
router violations after the ECO                     0              0
setup WNS, slow corner, flow extraction, ps         +39.6          +35.9
hold WNS, fast corner, flow extraction, ps          +5.2           +5.0
cells in the final layout, SRAMs included          46,419         48,152
cell area, um2                                      7,892          8,287
utilization (check_floorplan)                       49.4%          51.9%
SLVT share (check_vt)                               10.3%          8.0%
==================================================  =============  =============

The in-flow global route, after the tree and its repair, ends with two edges over their adjusted capacity (one on M4, one on M6) and none short of tracks. Detailed routing left no violation.

Utilization
-----------

The drop lands at 51.9% against the about 54% that the specification expects after the drop. The outline was sized for 50% with the base's first routed area and about 8% more logic for the drop. Two things moved the figure. The drop's logic is 4.1% more cells (2.3% more area at synthesis), not 8%. The second stitch of the scan chains and the repair at global route only under the margin took about 2,500 hold buffers out of both revisions, which moved the base from 50.6% to 49.4%. The drop adds 395 um2 of cells to the base's final layout. With the outline frozen, 54% would need about 340 um2 of cells that serve no function, which the specification rules out. The miss stands in ``signoff/pending`` with this figure.

Sign-off (run drop-signoff-1)
-----------------------------

``signoff run signoff/cc_engine_drop.toml --record`` on the layout of run drop-1 ended ``SIGNOFF PASS`` with 29 checks passed, among them the ``frozen`` check against the base's final layout:

::

  PASS  frozen       4 of 4 items passed, 317 s
    frozen ports: 0 changes
    frozen pins: 0 changes
    frozen pin_order: 0 changes
    frozen outline: 0 changes
  figures: ... synth_cells=44584 ... cell_area_um2=8286.8 wire_length_um=3.5186e+05 power_mw=94.256
           setup_slack_ns=0.041372 hold_slack_ns=0.001502 timed_endpoints=49640 exceptions=2
  SIGNOFF PASS cc_engine_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path is the sum of the two halves of the alpha product in ``cc_target`` (``alpha_low_c5`` to ``alpha_product_c6``, +41.4 ps at SS), the same kind of path as the base's worst (the host excess product, +44.6 ps), so the class select added no path of its own among the worst. The worst hold path at FF is the input ``ack_desc[136]`` into the intake's skid register, +1.5 ps, against +3.8 ps for the base's worst (an AXI input). Both rest on the specified BUFx2 driver at the input. The project's own checks passed on the drop's layout (scan shift through all 16 chains against the written order, four-state control outputs, SLVT share 8.0%, chain lengths 750 or 751, clock report with the SRAM clock lead at FF of 61.3 ps at the least, pin sides) except utilization, as above. The sign-off excerpt is ``runs/signoff_excerpts/drop-signoff-1_summary.txt``.

Not checked
-----------

The in-flow global route after the tree keeps two edges over their adjusted capacity. No run tried to clear them, because detailed routing leaves no violation. The hold margin at the input ports was not raised, since both revisions pass at every corner with the specified driver.
