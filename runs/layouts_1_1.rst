Layouts of release 1.1
======================

Both revisions were laid out again in the frozen outline, with the pins, SRAM row, power grid and clock scheme of release 1.0, for four changes: spare cells, the phase window between the clock ports, the overflow of the in-flow global route, and the drop's planned utilization. The final layouts are runs spares-1 (base) and drop-spares-1 (drop), signed off in runs signoff-9 and drop-signoff-2.

Phase window
------------

Release 1.0 left the chip 12.8 ps of lead and 24.6 ps of lag for ``axi_clk`` against ``clk`` at the ports, which a chip clock network that balances a divided clock against its source cannot promise. The crossing paths had only the block's 8 ps of hold uncertainty, and their hold was met at whatever margin the general repair left.

The constraints now add 30 ps of port phase to every setup and hold check between the two clocks (58 ps and 38 ps in all), so that the sign-off itself times the block for any phase in that window. The hold of the crossing paths is met at their sources: after the clock tree, each register that launches into the other domain with less than 10 ps of hold slack gets HB1xp67 delay cells on its output, ahead of all its loads, one at a time until it meets the margin. The ECO on the routed layout repeats this on extracted wires before its endpoint repair, and found nothing to add in either revision.

==========================================  ==============  ==============
Figure                                      spares-1        drop-spares-1
==========================================  ==============  ==============
delay cells at the crossing sources         125             131
of them on ``axi_clk`` registers            16              35
hold buffers after the tree                 502             537
hold buffers at global route                39              10
hold buffers in the ECO                     16              14
==========================================  ==============  ==============

The project's clock report measures the window on each final layout as the 30 ps plus the worst hold slack of the paths into and out of ``axi_clk``, and fails under 30 ps. On release 1.0's base layout, under the new constraints, it fails with a lead of 12.9 ps and a lag of 22.2 ps at FF. On the 1.1 layouts it passes, with the setup slack of the same paths:

===================================  =========================  =========================
Window (ps), worst corner FF         spares-1                   drop-spares-1
===================================  =========================  =========================
lead of ``axi_clk``                  40.3 (hold +10.3)          43.8 (hold +13.8)
lag of ``axi_clk``                   60.6 (hold +30.6)          60.9 (hold +30.9)
setup slack, ``axi_clk`` to ``clk``  +88.3 at SS                +59.8 at SS
setup slack, ``clk`` to ``axi_clk``  +279.2 at SS               +305.3 at SS
===================================  =========================  =========================

The setup slacks already carry the 30 ps, so the block also meets setup at either end of the window.

Overflow
--------

The in-flow global route after the tree of release 1.0 ended with two gcell edges over their adjusted capacity in each revision. In the base they were M2 horizontal edges in bank 4's strip at (165.3, 51.3) and (160.2, 53.0) um, among 13 and 18 nets. The cells under them were scan flops packed edge to edge with OA332x1, OA331x1 and AO32x1 gates, whose eight and seven inputs take their access on M2. The flow now keeps one free site on either side of every cell of six or more inputs (OA222, AO222, OA33, AO33, AO322 and the 331 to 333 forms) whenever cells are legalized, from detailed placement on. That took the base's global route to no overflow.

The drop then kept one M4 horizontal edge over, at (68.4, 58.7) um where banks 0 and 1 meet, with two clock trunk nets among its 18 nets. Padding the six-input cells as well moved the overflow to three M6 horizontal edges, at (84.4, 58.7), (84.9, 58.7) and (149.3, 50.7) um, each one track over the adjusted capacity and with free tracks left. The router ends its rounds there, since it takes an edge over the adjusted capacity but under the real one as routable. M5 to M7 hold no cell pins, so detailed routing needs less of their tracks held back than of M2 to M4: their adjustment went from 0.25 to 0.15, with M2 to M4 kept at 0.25. Both revisions then routed globally with no edge over (runs spares-1 and drop-spares-1), and detailed routing ended with no violation.

=====================  ============================  ==========================
Run                    Change                        Edges over after the tree
=====================  ============================  ==========================
hold-3, drop-1         release 1.0                   2 (M2), 2 (M2 and M4)
drop-overflow-1        eight-input cells padded      base 0, drop 1 (M4)
drop-overflow-2        six-input cells padded        drop 3 (M6)
spares-1, drop-spares-1  M5 to M7 at 0.15            0, 0
=====================  ============================  ==========================

Spare cells
-----------

The spares are placed after global placement and before the scan stitch, as the plan's section Spare cells gives: 40 groups, 1,000 cells, 107.3 um2, 0.67 points of utilization in either revision. The project's spare check passes on both final layouts, with every point of the rows within 15.9 um of a group centre and every point of the dense region within 12.2 um. The 60 spare flops joined the chains: the base holds 11,395 flops in chains of 712 or 713 and the drop 12,065 in chains of 754 or 755.

Utilization
-----------

The drop's planned utilization is 52%, corrected from the requirements' estimate of 8% more logic to the measured 4.1% (the plan's section Final RTL drop, Layout). The floorplan check holds it with the base's band of 1.5 points. With the constraints of release 1.1 synthesis gives 43,222 cells for the base and 45,105 for the drop, 4.4% more, which still rounds to 52%. The base's layout reads 50.0% and the drop's 52.5%, the spares' 0.67 points included, and both pass. The ``signoff/pending`` row of the drop's utilization is removed.

The floorplan check's band for a placed design had been the target over 1.02 to 1.08, from the first layout's growth of 4.2% from placement to routing. With the mended hold repair and the spares placed before it, the growth is now 1.8% in the base and 1.4% in the drop, and the placed base (49.1%) and drop (51.8%) fell outside it. The placed band is now the routed band over 1.01 to 1.08, which asks only that the placed design can still route inside the routed band.

Results
-------

=================================  ==========================  ==========================
Figure                             base, signoff-9             drop, drop-signoff-2
=================================  ==========================  ==========================
sign-off                           ``SIGNOFF PASS``, 29        ``SIGNOFF PASS``, 30, frozen
                                   checks                      ports, pins, pin order and
                                                               outline equal to the base's
setup, worst                       +36.4 ps (SS)               +37.6 ps (SS)
hold, worst                        +3.4 ps (FF)                +1.7 ps (FF)
cells after synthesis              43,222                      45,105
utilization                        50.0%                       52.5%
IR drop                            1.12%                       1.12%
power at the workload              94.7 mW                     94.3 mW
scan chains                        712 or 713 flops            754 or 755 flops
own checks                         all pass                    all pass
=================================  ==========================  ==========================

The own checks on both final layouts are the floorplan and utilization, the spares, the threshold voltage share (SLVT 7.9% and 6.9%), the scan shift through every chain against the order traced on the final database, the four-state control outputs, and the clock report with the phase window and the SRAM clock lead. The frozen-only configuration ``signoff/cc_engine_slot.toml`` compared each final layout with release 1.0's base layout, rebuilt from commit 0afa63b: ports, pins, pin order and outline passed, 4 of 4 on each (runs slot-base and slot-drop), so the 1.1 layouts take release 1.0's slot.

The hold at FF is the input-port hold of release 1.0, met with the specified BUFx2 driver at each input. It is no crossing path.

Worst paths at release 1.5
--------------------------

In the release 1.5 build, which rebuilt both layouts byte for byte, sign-off named these worst paths (``runs/signoff_excerpts/release-1.5-base_timing.txt`` and ``release-1.5-drop_timing.txt``):

* base, setup at SS, +36.4 ps: ``u_regs.ack_count[0]`` to ``u_regs.ack_count[31]``, the register block's 32-bit ACK counter, limited by its increment's carry through all 32 bits in one cycle;
* base, hold at FF, +3.4 ps: ``scan_in[13]`` to the scan input of ``u_datapath.u_pacing.delay_full_c16[0]``, an input port path with no logic between, limited by the input delay of 0 against the built tree and by the base flow's hold margin of 5 ps, less what sign-off's extraction reads below the flow's;
* drop, setup at SS, +37.6 ps: ``u_datapath.host_window_c6[17]`` to ``u_datapath.u_host_update.increase_high_c7[30]``, the host update loop's multiply (high half), limited by the loop's stage of one cycle;
* drop, hold at FF, +1.7 ps: ``ack_desc[137]`` to ``u_intake.desc[137]``, an input port path, limited as the base's.
