Integration notes
=================

cc_engine is delivered as a hard block, flat in ASAP7, with its own outline, pins and power grid. Two revisions are delivered: the base revision, which ignores the ACK's traffic class, and the final RTL drop, which selects one of eight traffic-class profiles by ``ack_desc[165:163]``. The base revision also comes in a speed grade at 1.125 GHz, ``cc_engine_fast``, laid out again from the base's RTL, and so does the final RTL drop, ``cc_engine_drop_fast``, laid out again from the drop's RTL (section Speed grade of the final RTL drop). All four have the same 228 x 114 um outline, the same ports and the same pin positions and layers, so one floorplan slot serves any of them. The seven-bank derivative, ``cc_engine_7bank``, is the base revision's function with fourteen SRAMs and 1,792 flows at the base's clocks, with the same ports, pin order and layers in an outline of its own, 240.192 x 120.096 um, which takes a slot of its own (section Seven-bank derivative). The wide derivative, ``cc_engine_wide``, is the base revision's function with six fakeram_256x128 SRAMs, one a bank, in place of the base's twelve fakeram_256x64. It keeps the base's 1,536 flows, registers and clocks and takes the base's slot with the base's pins, so one slot serves the base, the drop, both grades and the wide derivative (section Wide derivative). This document gives what chip integration needs. What is seen at the ports and registers cycle by cycle is specified in the interface document, and the design itself in the plan.

Status
------

======================  ====================================================================================
Level                   State
======================  ====================================================================================
base                    signed off, run signoff-9 (``SIGNOFF PASS``) on the layout of run spares-1, built at
                        commit c91e68a
final RTL drop          signed off, run drop-signoff-2 (``SIGNOFF PASS``) on the layout of run drop-spares-1,
                        built at commit c91e68a
speed grade             signed off at 1.125 GHz, run fast-signoff-3 (``SIGNOFF PASS``) on the layout of run
                        fast-3, built at commit c10d34f, with the project's own checks passing on all three
seven-bank derivative   signed off, run 7bank-signoff-3 (``SIGNOFF PASS``) on the layout of run 7bank-4,
                        built with the settings of commit 1e25927, with the project's own checks passing
wide derivative         signed off, run wide-signoff-2 (``SIGNOFF PASS``) on the layout of run wide-7,
                        built at commit 383f6a2, with the project's own checks passing (run
                        wide-final-checks-1)
drop's speed grade      signed off at 1.125 GHz, run drop-fast-signoff-2 (``SIGNOFF PASS``) on the layout of
                        run drop-fast-4, built at commit d61f498, with the project's own checks passing
                        (run drop-fast-final-checks-4)
======================  ====================================================================================

Every level passed sign-off again, with the project's own checks, on the same layouts rebuilt byte for byte in the release 1.5.1 build (runs release-1.5.1-base, release-1.5.1-drop, release-1.5.1-fast, release-1.5.1-drop-fast, release-1.5.1-7bank and release-1.5.1-wide, ``runs/release_1_5_1.rst``), with the bench whose core reset run ends with a scan shift and both resets, after the design's assertions were turned off in scan shift. Netlists, layouts and views are unchanged.

Every figure in this document names the run that made it. The base's come from the layout of run spares-1, as signed off in run signoff-9 and written out in run views-4, and the drop's from the layout of run drop-spares-1, as signed off in run drop-signoff-2 and written out in run views-5. These are the layouts of release 1.1 (commit 77321ca), which a fresh clone rebuilt byte for byte and signed off again with the release bars (runs release-1.1-base and release-1.1-drop). They keep the ports, pins, pin order and outline of release 1.0 (commit 0afa63b), which sign-off's frozen check showed against release 1.0's base layout (runs slot-base and slot-drop), so a slot made for release 1.0 takes release 1.1. Release 1.1 adds spare cells for metal-only changes and the phase window described under Clocks. The speed grade's figures come from the layout of run fast-3, as signed off in run fast-signoff-3 and written out in run views-6. Its sign-off's frozen check showed its ports, pins, pin order and outline equal to the base's final layout, so it takes the same slot. Release 1.2 (``runs/release_1_2.rst``) rebuilt all three byte for byte from a fresh clone of commit 2c5f285, and each passed the whole sign-off, the project's own checks and the release bars there (runs release-1.2-base, release-1.2-drop and release-1.2-fast). The clock report figures below come from the report as it stands since commit be50c01, on the same three final layouts. Release 1.3 (commit c6ac9d2, ``runs/release_1_3.rst``) rebuilt all four layouts byte for byte from a fresh clone, the base's, the drop's and the grade's as release 1.2's, and the seven-bank derivative's as run 7bank-3, signed off in run 7bank-signoff-2 and written out in run views-13. In release 1.4 the seven-bank derivative was laid out again from the same netlist with every SRAM clocked from the root of the register tree (section Seven-bank derivative). Its figures come from the layout of run 7bank-4, as signed off in run 7bank-signoff-3 and written out in run views-14-7bank, and where a figure of run 7bank-3 is given, it says so. With ``SRAM_CLOCK_LEAD_SLOW`` set to 100 ps on the command line, the scripts of release 1.4 rebuild the layout of run 7bank-3 byte for byte (run bytecheck-7bank-lead100). The wide derivative's figures come from the layout of run wide-7, as signed off in run wide-signoff-2, checked by the project's own checks in run wide-final-checks-1 and written out in run views-14-wide. Release 1.4 and its build are recorded in ``runs/release_1_4.rst``.

Pins
----

The pins are identical in both revisions, both speed grades and the wide derivative. The south edge carries the transport engine's and scheduler's ports on M5 in port-list order from the west, at a pitch of about 0.86 um. The north edge carries the AXI4-Lite, clock, reset and scan ports on M7 at a pitch of 0.768 um, centred over the register block. Positions are pin centres in um from the die's south-west corner. South pins sit on y = 0 and north pins on y = 114.

==============  =====  =====  ======  =====  ===================  ===========================================
Port            Dir    Width  Edge    Layer  x                    Function
==============  =====  =====  ======  =====  ===================  ===========================================
ack_valid       in     1      south   M5     2.988                descriptor valid
ack_ready       out    1      south   M5     3.852                descriptor ready (registered)
ack_desc        in     192    south   M5     4.716 to 168.444     ACK descriptor, bit 0 at the west
rate_valid      out    1      south   M5     169.308              rate update valid (registered)
rate_ready      in     1      south   M5     170.124              scheduler ready
rate_data       out    64     south   M5     170.988 to 224.988   rate update, bit 0 at the west
scan_en         in     1      north   M7     59.472               scan shift enable
scan_in         in     16     north   M7     60.240 to 71.760     scan chain inputs, bit 0 at the west
axi_awaddr      in     12     north   M7     72.528 to 80.976     AXI4-Lite write address
axi_awvalid     in     1      north   M7     81.744
axi_awready     out    1      north   M7     82.512
axi_wdata       in     32     north   M7     83.280 to 107.088
axi_wstrb       in     4      north   M7     107.856 to 110.160
axi_wvalid      in     1      north   M7     110.928
axi_wready      out    1      north   M7     111.696
axi_bresp       out    2      north   M7     112.464 to 113.232
axi_bvalid      out    1      north   M7     114.000
axi_bready      in     1      north   M7     114.768
clk             in     1      north   M7     115.536              core clock
axi_clk         in     1      north   M7     116.304              AXI4-Lite clock
rst_n           in     1      north   M7     117.072              core reset, active low
axi_rst_n       in     1      north   M7     117.840              AXI4-Lite reset, active low
axi_araddr      in     12     north   M7     118.608 to 127.056
axi_arvalid     in     1      north   M7     127.824
axi_arready     out    1      north   M7     128.592
axi_rdata       out    32     north   M7     129.360 to 153.168
axi_rresp       out    2      north   M7     153.936 to 154.704
axi_rvalid      out    1      north   M7     155.472
axi_rready      in     1      north   M7     156.240
scan_out        out    16     north   M7     157.008 to 168.528   scan chain outputs, bit 0 at the west
==============  =====  =====  ======  =====  ===================  ===========================================

Signals route on M1 to M7 inside the block. M8 and M9 carry power, and the block's M9 straps cover the whole die.

Pins of both revisions (frozen check)
-------------------------------------

The drop's sign-off configuration holds a ``[frozen]`` table whose start is the base revision's final layout (the DEF of its ECO stage) and which keeps ports, pins, pin order and outline. The sign-off's ``frozen`` check compares the drop's final layout against it, and passed with no change in any of the four in run drop-signoff-2, as it had in run drop-signoff-1 for release 1.0. The check also counts the cells and nets that differ from the start (7,413 cells added, 5,959 removed and 55,872 nets routed again in run drop-signoff-2). The configuration does not freeze these, because the drop is synthesized and laid out again inside the frozen outline and pins. In the base revision's own sign-off the check is not applicable, because its configuration freezes nothing.

A frozen-only configuration, ``signoff/cc_engine_slot.toml``, runs the same check of each release 1.1 layout against release 1.0's base layout, which ``make slot-check`` rebuilds from commit 0afa63b. Both passed, 4 of 4, with no change in ports, pins, pin order or outline (runs slot-base and slot-drop).

The sign-off of both speed grades and of the wide derivative runs the same check against the base's final layout (runs fast-signoff-3 and drop-fast-signoff-2, and section Wide derivative).

Seven-bank derivative
---------------------

``cc_engine_7bank`` carries the base revision's function, ports and register map with seven banks: fourteen fakeram_256x64 SRAMs hold 1,792 flows, handles 1,792 to 2,047 are out of range, and ``CONFIG`` reads 0x00007007. Its clocks, modes, port budgets, drivers, loads, corners and limits are the base's. Its outline is 240.192 x 120.096 um (28,846 um2), set for 50% utilization (49.8% in run 7bank-4), so it needs a slot of its own. The twelve SRAMs of banks 0 to 5 stand in one row along the north edge, flush with the core's east edge, with bank 5 at the west end, and bank 6's pair stands on the west edge 12 um below the row (the plan's section Derivative with seven banks).

The ports have the base's names, order, directions and layers. Positions are pin centres in um from the die's south-west corner, south pins on y = 0 and north pins on y = 120.096, at a pitch of 0.904 um on the south edge and 0.768 um on the north edge.

==============  =====  =====  ======  =====  ===================  ===========================================
Port            Dir    Width  Edge    Layer  x                    Function
==============  =====  =====  ======  =====  ===================  ===========================================
ack_valid       in     1      south   M5     2.988                descriptor valid
ack_ready       out    1      south   M5     3.900                descriptor ready (registered)
ack_desc        in     192    south   M5     4.812 to 177.516     ACK descriptor, bit 0 at the west
rate_valid      out    1      south   M5     178.428              rate update valid (registered)
rate_ready      in     1      south   M5     179.340              scheduler ready
rate_data       out    64     south   M5     180.204 to 237.180   rate update, bit 0 at the west
scan_en         in     1      north   M7     65.552               scan shift enable
scan_in         in     16     north   M7     66.320 to 77.840     scan chain inputs, bit 0 at the west
axi_awaddr ...  .      .      north   M7     78.608 to 120.848    ``axi_awaddr`` to ``axi_bready`` in the base's order
clk             in     1      north   M7     121.616              core clock
axi_clk         in     1      north   M7     122.384              AXI4-Lite clock
rst_n           in     1      north   M7     123.152              core reset, active low
axi_rst_n       in     1      north   M7     123.920              AXI4-Lite reset, active low
axi_araddr ...  .      .      north   M7     124.688 to 162.320   ``axi_araddr`` to ``axi_rready`` in the base's order
scan_out        out    16     north   M7     163.088 to 174.608   scan chain outputs, bit 0 at the west
==============  =====  =====  ======  =====  ===================  ===========================================

=================================  ======================================================================
Figure                             Seven-bank derivative (run 7bank-signoff-3 on the layout of run 7bank-4)
=================================  ======================================================================
setup, every mode and corner       +26.5 ps at SS
hold, every mode and corner        +7.7 ps at FF, on a path from ``u_axi_slave.axi_request_data[17]``
                                   (``axi_clk``) to a parameter register of ``u_regs`` (``clk``)
static drop, worst rail            1.12% (7.85 mV) at a bank 4 SRAM
power at the workload, TT          107.1 mW, 84.1 mW of it in the SRAMs (6.0 mW each)
energy of the workload             442.7 nJ
SLVT share                         9.1% of cells
scan chains                        16 of 746 or 747 flops, 11,946 in all, one lockup latch
spare cells                        1,140 in 47 groups, 16.45 um from any row point at the most, 12.31 um
                                   over the register block
SRAM clock lead at FF              62.1 ps at the least, with no hold buffer on an SRAM input (project's
                                   clock report, run 7bank-signoff-3)
port registers at FF               within 7.0 ps of their mean arrival (project's clock report, run
                                   7bank-signoff-3)
=================================  ======================================================================

The layout of release 1.3 (run 7bank-3) hung the clocks of four SRAMs on one branch of the register tree, where the flow's tap search found the lead that it aims at at SS, set for the base's shorter tree. The registers under that branch arrived late, and the hold repair took 1,117 buffers, most of them on the input paths from ``ack_desc``. The layout of release 1.4 (run 7bank-4) sets that lead (``SRAM_CLOCK_LEAD_SLOW``) to 150 ps in ``flow/7bank.mk``, so every SRAM is clocked from the root of the register tree. It is built from the same netlist and placement and holds 1,015 hold buffers in all against 1,319, 798 of them from the stock repair against 1,117 (runs hold-classes-7bank-1 and hold-classes-7bank-2). Its setup slack at sign-off is 16.6 ps less than release 1.3's +43.1 ps, on the host update loop's multiply, not on an SRAM path. Its final DEF has release 1.3's die area and pin section (run pins-14), its scan chains and spare cells have release 1.3's counts, and no unit centre lies more than 2 um from its place in run 7bank-3. The project's own checks on it ran in run 7bank-signoff-3 and passed.

Wide derivative
---------------

``cc_engine_wide`` carries the base revision's function, ports and register map with one fakeram_256x128 a bank in place of the base's two fakeram_256x64. Six SRAMs hold the 1,536 flows, each row with state A in bits 63:0 and state B in bits 127:64. ``ID`` and ``CONFIG`` (0x00006006) keep the base's values, and software sees no difference from the base. Its clocks, modes, port budgets, drivers, loads, corners and limits are the base's, and so are its outline, 228 x 114 um, its pins and its power grid. The pin table under Pins applies to it unchanged.

The derivative takes the base's slot. Its sign-off configuration (``signoff/cc_engine_wide.toml``) holds a ``[frozen]`` table that keeps ports, pins, pin order and outline against the base's final layout, and run wide-signoff-2 passed it, 5 of 5, with no change in any. The start is the base's final DEF without its SRAMs (written by ``scripts/slot_def``), because the derivative's views hold no fakeram_256x64. The outline item excepts the core that the check takes from the standard-cell rows. That core rises from 66.96 um to 111.24 um in height, because the derivative's rows run up its bank columns where the base's SRAM row leaves none, while the die and the core of the floorplan are the base's. Its final DEF has the base's die area and pin section, and its M9 straps stand where the base's do (run pins-14).

The six macros stand upright along the north edge, bottoms at y = 25.92 um, banks 0 to 5 from the west. Each is mirrored (MY) so that its pins face east, and each bank's logic takes a column of rows about 20.5 um wide east of its macro, in the comb of the plan's section Derivative with one wide SRAM a bank. A band of 23.8 um of rows runs under the macros, which block M1 to M4 over 84 um of the core's 109 um height, so the band's M2 and M4, and M6 over the macros, carry all traffic from west to east. Each bank's registers are held in a region 4.5 um wide beside the macro's pin edge, and global placement keeps off a strip under the foot of each column. Every SRAM is clocked from the root of the register tree, through a clock buffer that stands in its bank's column level with the clock pin, 83.6 um above the macro's bottom.

=================================  ======================================================================
Figure                             Wide derivative (run wide-signoff-2 on the layout of run wide-7)
=================================  ======================================================================
setup, every mode and corner       +54.5 ps at SS
hold, every mode and corner        +6.5 ps at FF, from ``scan_in[14]`` to the scan input of
                                   ``u_datapath.u_target.range_product_c6[35]``, in the functional and
                                   shift modes, and +42.9 ps at FF at the outputs
static drop, worst rail            1.01% (7.06 mV) at a register in bank 4's column
power at the workload, TT          77.2 mW, 54.1 mW of it in the SRAMs (9.0 mW each, see Power)
energy of the workload             313.5 nJ
SLVT share                         8.1% of cells (3,950 of 48,870)
utilization                        50.9% (project's floorplan check, run wide-final-checks-1)
scan chains                        16 of 713 or 714 flops, 11,416 in all, one lockup latch
spare cells                        1,374 in 60 groups, 13.14 um from any row point at the most, 12.47 um
                                   over the register block
SRAM clock lead at FF              72.1 ps at the least, at bank 4, with no hold buffer on an SRAM
                                   input (project's clock report, run wide-final-checks-1)
port registers at FF               within 6.3 ps of their mean arrival (project's clock report, run
                                   wide-final-checks-1)
=================================  ======================================================================

Each SRAM's 9.0 mW is the 6 mW that the sign-off configuration charges for a fakeram_256x128 and about 3.0 mW from its Liberty view. The derivative's lower power against the base comes from that view and is not a saving in silicon (see Power).

Speed grade of the final RTL drop
---------------------------------

``cc_engine_drop_fast`` is the final RTL drop's RTL, function and register map at the speed grade's clocks, ``clk`` at 888.889 ps and ``axi_clk`` at 1,777.778 ps in phase, with the grade's constraints and port budgets in picoseconds. It takes the base's slot: its sign-off configuration (``signoff/cc_engine_drop_fast.toml``) holds a ``[frozen]`` table that keeps ports, pins, pin order and outline against the base's final layout, and run drop-fast-signoff-2 passed it with no change in any. Its floorplan is the drop's (SRAM row, power grid, 40 spare groups at the drop's places, channel mouths), so a metal-only change made for the drop's spares has the same cells to take. Software sees the drop: ID 0x43430200 and ``CONFIG`` 0x00086006. Its layout differs from the drop's in its standard cells only; the five-input AO32 cells are padded, and the flow gives a buffer again to each input port that its setup repair at placement left without one (runs/drop_speed_grade.rst).

=================================  ======================================================================
Figure                             Drop's grade (run drop-fast-signoff-2 on the layout of run drop-fast-4)
=================================  ======================================================================
setup, every mode and corner       +26.9 ps at SS, in the host update loop's multiply
hold, every mode and corner        +7.2 ps at FF, from the AXI slave's request data to the register
                                   block's command handle (``axi_clk`` to ``clk``), and +39.3 ps at FF
                                   at the outputs
static drop, worst rail            1.19% (8.30 mV) at bank 3's second SRAM
power at the workload, TT          99.9 mW, 76.2 mW of it in the SRAMs (see Power)
energy of the workload             451.2 nJ, the drop's 451.9 nJ within 0.2%
SLVT share                         9.7% of cells (4,886 of 50,538)
utilization                        52.9% (project's floorplan check, run drop-fast-final-checks-4)
scan chains                        16 of 754 or 755 flops, 12,065 in all, one lockup latch
spare cells                        1,000 in 40 groups, 15.94 um from any row point at the most, 12.23 um
                                   over the register block
SRAM clock lead at FF              63.7 ps at the least, at bank 0, with no hold buffer on an SRAM input
                                   (project's clock report, run drop-fast-final-checks-4)
port registers at FF               within 4.9 ps of their mean arrival (project's clock report, run
                                   drop-fast-final-checks-4)
=================================  ======================================================================

Clocks
------

==========  ====================  ====================  ==================================================
Clock       Period, other levels  Period, both grades   Relation
==========  ====================  ====================  ==================================================
clk         941.176 ps            888.889 ps            1.0625 GHz, 1.125 GHz in the speed grades
axi_clk     1882.352 ps           1777.778 ps           clk divided by two, from the same source
shift       10 ns on both ports   10 ns on both ports   100 MHz, both ports in phase, ``scan_en`` at 1
==========  ====================  ====================  ==================================================

The insertion delays are the sign-off's mean clock arrivals at the registers, to which the port budgets are referenced.

=======================  ======================  ======================  ======================  ======================  ======================  ======================
Mean insertion (ps)      base, SS / FF           drop, SS / FF           grade, SS / FF          drop's grade, SS / FF   seven-bank, SS / FF     wide, SS / FF
                         (signoff-9)             (drop-signoff-2)        (fast-signoff-3)        (drop-fast-signoff-2)   (7bank-signoff-3)       (wide-signoff-2)
=======================  ======================  ======================  ======================  ======================  ======================  ======================
clk                      261.1 / 147.2           260.7 / 147.7           258.5 / 144.7           269.8 / 153.4           287.2 / 160.9           245.4 / 143.4
axi_clk                  265.6 / 152.6           261.5 / 151.0           261.7 / 150.2           273.1 / 155.5           288.5 / 162.0           249.1 / 147.3
=======================  ======================  ======================  ======================  ======================  ======================  ======================

A rising edge of ``axi_clk`` must coincide at the ports with every other rising edge of ``clk``. Every path between the two domains is timed inside the block at one ``clk`` period, with no synchronizer, so the two clocks must never come from unrelated sources. Which ``clk`` edges carry an ``axi_clk`` edge is free, because the block finds the phase itself from a toggle register in the ``axi_clk`` domain. Inside the block the ``axi_clk`` tree is built against the ``clk`` tree at the crossing registers, and whatever the two trees differ by there is included in the slack below, so the phase that counts is the one at the two clock ports.

The chip may deliver ``axi_clk`` up to 30 ps ahead of or behind the coincident ``clk`` edge at the ports, at every corner, with its own skew and jitter between the two included. The block's constraints add these 30 ps to the uncertainty of every check between the clocks (58 ps for setup, 38 ps for hold), so the sign-off times every phase in that window, and the hold of the crossing paths is met by delay cells at the registers that launch them. A slot for any of them must keep ``axi_clk`` within 30 ps of ``clk`` at the ports. Both speed grades and both derivatives have the same 30 ps and the same delay cells at the launching registers, placed by the same rule.

The paths between the domains lie inside the Liberty views, which cannot show them, so ``make views`` reports their worst slack at each corner, port paths included, with both clocks ideal and aligned at the ports and the block's uncertainty, the 30 ps included, and 5% OCV applied. Runs views-4 (base), views-5 (drop) and views-6 (grade) gave:

==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Path, worst slack (ps)          base SS  base TT  base FF  drop SS  drop TT  drop FF  fast SS  fast TT  fast FF
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
clk to axi_clk, setup           277.9    318.5    341.6    305.3    336.2    353.3    263.3    297.6    313.7
clk to axi_clk, hold            105.6    57.5     32.1     103.2    55.8     31.5     102.6    53.6     31.7
axi_clk to clk, setup           122.8    342.0    405.2    97.6     322.3    392.3    145.5    294.3    330.9
axi_clk to clk, hold            43.3     23.4     11.4     54.8     32.4     15.6     50.7     27.6     12.8
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======

An ``axi_clk`` edge that arrives later than its ``clk`` edge takes the lag from the hold slack of the paths from ``clk`` to ``axi_clk``, and one that arrives earlier takes the lead from the hold slack of the paths from ``axi_clk`` to ``clk``. The block therefore takes a lead of 30 ps plus 11.4 ps and a lag of 30 ps plus 31.5 ps or more at every corner in the base, the drop and the grade. Runs views-14-7bank (seven-bank derivative, layout of run 7bank-4) and views-14-wide (wide derivative, layout of run wide-7) gave:

==============================  =============  =============  =============  =======  =======  =======
Path, worst slack (ps)          7bank SS       7bank TT       7bank FF       wide SS  wide TT  wide FF
==============================  =============  =============  =============  =======  =======  =======
clk to axi_clk, setup           291.5          325.0          342.4          300.6    332.6    350.0
clk to axi_clk, hold            96.6           52.1           28.7           55.3     24.4     10.6
axi_clk to clk, setup           99.5           326.6          392.3          81.2     314.4    386.0
axi_clk to clk, hold            51.2           27.9           10.9           80.4     50.3     26.5
==============================  =============  =============  =============  =======  =======  =======

The seven-bank derivative therefore takes a lead of 30 ps plus 10.9 ps and a lag of 30 ps plus 28.7 ps, and the wide derivative a lead of 30 ps plus 26.5 ps and a lag of 30 ps plus 10.6 ps. Run views-15-drop-fast (the drop's grade, layout of run drop-fast-4) gave:

==============================  ==================  ==================  ==================
Path, worst slack (ps)          drop's grade SS     drop's grade TT     drop's grade FF
==============================  ==================  ==================  ==================
clk to axi_clk, setup           270.0               304.9               323.7
clk to axi_clk, hold            102.0               58.2                33.8
axi_clk to clk, setup           90.9                300.6               349.7
axi_clk to clk, hold            55.5                29.0                11.0
==============================  ==================  ==================  ==================

The drop's grade therefore takes a lead of 30 ps plus 11.0 ps and a lag of 30 ps plus 33.8 ps. On the layout of release 1.3 (run 7bank-3, views in run views-13) the seven-bank derivative took a lead of 30 ps plus 14.1 ps and a lag of 30 ps plus 27.3 ps.

The project's clock report measures the same window on the extracted final layouts, on the paths between registers of the two domains:

=========================  ================  ================  ================  ================  ================  ================
Figure (ps)                base              drop              grade             drop's grade      seven-bank        wide
                           (spares-1)        (drop-spares-1)   (fast-3)          (drop-fast-4)     (7bank-4)         (wide-7)
=========================  ================  ================  ================  ================  ================  ================
lead at FF                 40.3              43.8              41.5              39.6              40.1              55.0
lag at FF                  60.6              60.9              60.6              62.6              56.9              40.6
least setup slack at SS,   +125.0            +95.4             +142.7            +87.9             +94.9             +81.6
same paths
=========================  ================  ================  ================  ================  ================  ================

The seven-bank derivative's figures come from the clock report of run 7bank-signoff-3, the wide derivative's from that of run wide-final-checks-1, and the drop's grade's from that of run drop-fast-final-checks-4, which also reads 128.8 ps of lag and 82.4 ps of lead at SS. In the layout of release 1.3 (run 7bank-3) the seven-bank derivative's report read a lead of 43.0 ps and a lag of 55.8 ps at FF.

Port budgets, drivers and loads
-------------------------------

The budgets are the specification's. Both derivatives take the base's constraints, and both speed grades take the same budgets in picoseconds, whose share of each port path is therefore 52.3 ps shorter on ``clk`` and 104.6 ps on ``axi_clk``. Input and output delays are given against the mean arrival of the clock at the block's registers, so they do not include the block's insertion delay. The Liberty views are timed from the clock ports through the built tree, so their arcs do.

=================================================  ==========  =============  =============  ======
Ports                                              Clock       Input delay    Output delay   Mode
=================================================  ==========  =============  =============  ======
``ack_valid``, ``ack_desc``, ``rate_ready``        clk         376 ps, min 0  .              func
``ack_ready``, ``rate_valid``, ``rate_data``       clk         .              376 ps, min 0  func
``axi_*`` inputs, ``axi_rst_n``                    axi_clk     940 ps, min 0  .              func
``axi_*`` outputs                                  axi_clk     .              940 ps, min 0  func
``rst_n``, ``scan_en``, ``scan_in``                clk         376 ps, min 0  .              func
``scan_out``                                       clk         .              376 ps, min 0  func
every port                                         its clock   4 ns, min 0    4 ns, min 0    shift
=================================================  ==========  =============  =============  ======

Every input is timed as driven by a BUFx2_ASAP7_75t_L and every output with a 5 fF load. No port meets logic without a buffer between, in any level (the sign-off's port buffer item, runs signoff-9, drop-signoff-2, fast-signoff-3, drop-fast-signoff-2, 7bank-signoff-3 and wide-signoff-2). In the drop's grade the flow gives a buffer again to each input port that its setup repair at placement left without one (runs/drop_speed_grade.rst, section Port buffers).

The registers on port paths lie close to the mean arrival of their clock, at every corner, against the 30 ps that the plan allows. The sign-off's own bar is 47.1 ps for ``clk`` and 94.1 ps for ``axi_clk`` (44.4 ps and 88.9 ps in both grades).

=========================  ==================  ======================  ======================  ========================  ==================
Port register skew (ps)    base (signoff-9)    drop (drop-signoff-2)   grade (fast-signoff-3)  seven-bank                wide
                                                                                               (7bank-signoff-3)         (wide-signoff-2)
=========================  ==================  ======================  ======================  ========================  ==================
worst, every clock         6.5                 8.3                     6.5                     12.7                      7.6
=========================  ==================  ======================  ======================  ========================  ==================

In the drop's grade the worst is 8.4 ps, on ``clk`` at SS (run drop-fast-signoff-2). In both derivatives the worst lies on ``clk`` at SS. At FF the project's clock report puts the ``clk`` port registers within 7.0 ps of their mean in the seven-bank derivative (run 7bank-signoff-3) and 6.3 ps in the wide derivative (run wide-final-checks-1). The layout of release 1.3 (run 7bank-3) read 20.5 ps in sign-off (run 7bank-signoff-2).

The tightest port paths are input holds at FF with the minimum input delay of 0. In the base it is ``axi_awaddr[6]`` into the slave's write address register at +3.4 ps (run signoff-9), in the drop an input at +1.7 ps (run drop-signoff-2), and in the grade ``scan_in[13]`` into its chain's first flop at +5.9 ps (run fast-signoff-3), whose flow repairs hold to 10 ps instead of 5. Both derivatives repair hold to 10 ps as well. The seven-bank derivative's worst hold at FF, +7.7 ps, lies on a path from an ``axi_clk`` register to a ``clk`` register, with no input port path below that (run 7bank-signoff-3). The wide derivative's is ``scan_in[14]`` into a scan flop at +6.5 ps (run wide-signoff-2). The drop's grade repairs hold to 10 ps; its worst hold at FF, +7.2 ps, lies on a path from the AXI slave's request data to the register block's command handle, from ``axi_clk`` to ``clk``, with no input port path below that (run drop-fast-signoff-2). An input must therefore hold its value until the clock edge has reached the block's registers. The margin rests on the specified driver. The sessions that write the Liberty views time the ports without a driving cell, and there the worst input paths of release 1.0 read -6.8 ps (``axi_clk``) and -7.6 ps (``clk``) of hold at FF in the base (run views-2), and -6.6 ps and -8.4 ps in the drop (run views-3). Those figures were not measured again on the release 1.1 layouts, on the grades or on the derivatives, whose input paths the flow builds in the same way. A driver faster than BUFx2_ASAP7_75t_L, or an input that changes before the clock reaches the registers, therefore fails hold at these ports. The Liberty views carry the input hold constraints as tables of input slew, so the chip's timing checks this with the real driver.

Resets
------

Both resets are synchronous to their own clock and active low, and either may be asserted alone for one cycle or more. No port accepts a transfer while the logic behind it is in reset. The interface document gives the outcome of an access in the cycle before, the cycle of and the first cycle after each reset edge.

=============  ===============================================================================================
Reset          Effect when asserted alone
=============  ===============================================================================================
``rst_n``      Clears the ``clk`` domain, parameters and counters included, and drops every ACK in the pipeline and the rate FIFO. An initialization sweep then writes the reset state into every flow, 256 cycles in all banks at once. ``ack_ready`` is low from the first low sample until the sweep ends and is first sampled high at edge L + n + 258, for ``rst_n`` sampled low at edge L and high again at L + n. An AXI access that reaches the ``clk`` domain in reset or during the sweep, or was handed over and not answered when ``rst_n`` fell, ends with SLVERR and has no effect. The scheduler must take the reset as a re-initialization of every flow.
``axi_rst_n``  Clears the AXI4-Lite slave only. Parameters, counters and flow state are kept. A request already handed to the ``clk`` domain completes there and its response is discarded. The slave's ready outputs stay low until it has finished.
=============  ===============================================================================================

Both revisions behave alike, and in the drop ``rst_n`` also returns every profile to its reset values.

Power
-----

The supply pins are VDD and VSS, as straps on M9 1.6 um wide that run the full height of the die. Straps of one net stand 10.8 um apart, and the two nets alternate 5.4 um apart: VSS at x = 3.36 + 10.8 k um and VDD at x = 8.76 + 10.8 k um (left edges, k = 0 to 20). Inside the block M1 and M2 carry the follow-pin rails, M5 and M8 straps over the SRAM row reach the SRAMs' M4 supply pins, and every rail meets M9 through stacked vias. The wide derivative's M9 straps stand in the same places as the base's (run pins-14). The chip grid must connect to every M9 strap.

The specification allows a static drop of 2% of the supply on each rail inside the block, with 3 mW for each SRAM at 1.0625 GHz and 3.18 mW in the speed grades, the same scaled with the clock. That limit is the block's share only. The drop of the chip grid up to the M9 pins adds to it, so the chip's budget must leave the block its 2%. A fakeram_256x128 of the wide derivative is charged 6 mW, the 3 mW of a fakeram_256x64 scaled by its bits.

===========================  ======  ==================  ====================  ====================  ====================  ====================  ====================
Figure                       Limit   base (signoff-9)    drop                  grade                 drop's grade          seven-bank            wide
                                                         (drop-signoff-2)      (fast-signoff-3)      (drop-fast-           (7bank-signoff-3)     (wide-signoff-2)
                                                                                                     signoff-2)
===========================  ======  ==================  ====================  ====================  ====================  ====================  ====================
static drop, worst rail      2%      1.12% (7.84 mV)     1.12% (7.84 mV)       1.19% (8.30 mV)       1.19% (8.30 mV)       1.12% (7.85 mV)       1.01% (7.06 mV)
power at the workload, TT    none    94.7 mW             94.3 mW               100.8 mW              99.9 mW               107.1 mW              77.2 mW
SRAMs' share of the power    none    72.0 mW (run        72.0 mW (run          .                     76.2 mW               84.1 mW               54.1 mW
                                     release-1.3-base)   drop-power-1)
energy of the workload       none    384.2 nJ            451.9 nJ (run         385.5 nJ              451.2 nJ              442.7 nJ              313.5 nJ
                                                         drop-power-1)
===========================  ======  ==================  ====================  ====================  ====================  ====================  ====================

The drop is static, with ideal supplies on the 63 M9 pin shapes of each net (66 in the seven-bank derivative). The worst points of every level but the wide derivative lie at an SRAM, where the drop rests on the assumed SRAM power, so the drop figures are estimates. The wide derivative's worst point is a register in bank 4's column, on VSS, and its drop figure is an estimate for the same reason. The power is that of each level's own workload test in the functional mode, with activity from a simulation without cell delays, so glitch power is left out. The base and the grade run the same workload, the grade in 5.7% less time, so the grade draws 6.4% more power for an energy within 0.3% of the base's (runs/speed_grade.rst). The seven-bank derivative runs the base's workload spread over seven banks and draws 13.2% more power than the base, 12.0 mW of the 12.5 mW difference in its two further SRAMs, since each SRAM draws 6.0 mW at the workload (the 3 mW charged for it and 3.0 mW from its Liberty view). Its run reads back one flow more at the end and is 1.8% longer (4,386 against 4,308 cycles of ``clk``), so its energy of the workload is 15.2% higher. These are the figures of the layout of run 7bank-4 (runs release-1.3-base and 7bank-signoff-3). On the layout of release 1.3 it drew 107.2 mW, 84.1 mW of it in the SRAMs, for 442.9 nJ (run 7bank-signoff-2). The drop and its grade run the drop's workload, 4,552 cycles of ``clk``, the grade in 5.7% less time (4,516.9 against 4,791.6 ns), so the grade draws 5.9% more power for the same energy within 0.2%, 451.2 against 451.9 nJ. Its SRAMs draw 4.25 mW more, 2.16 mW of it the 0.18 mW more charged for each of the twelve (runs drop-power-1 and drop-fast-signoff-2, runs/drop_speed_grade.rst).

The wide derivative runs the base's workload test, 4,308 cycles of ``clk``, and draws 17.4 mW less power and 18.4% less energy than the base, all of the difference in the SRAMs (54.1 mW against 72.0 mW). The configuration charges 36 mW for either level's SRAMs. On top of that the kit's Liberty gives every fakeram the same clock energy an edge (1.345 pJ) and the same leakage whatever its width, about 3.0 mW a macro at the workload, so six macros draw about 18 mW from their views against about 36 mW for twelve. That model accounts for the whole difference, which is therefore not a saving in silicon, and a chip's power budget should not count on it. The logic draws 0.54 mW more than the base's (runs release-1.3-base and wide-signoff-2).

Estimates from the SRAM's typical view
--------------------------------------

The fakeram_256x64 macro has a typical view only, whose power data are a fixed energy an edge on each pin (1.345 pJ on the clock) and 128.9 uW of leakage. The wide derivative's fakeram_256x128 has the same kind of view with the same clock energy and leakage, its Liberty differing only in width and area. At SS and FF its delays and its setup and hold checks carry a 10% derate instead. The following therefore rest on that view and are estimates:

* the slack of every path into and out of an SRAM, at every corner
* the SRAM clock lead at FF on the extracted wires, at the least 57.3 ps in the base (layout of run spares-1), 52.8 ps in the drop (layout of run drop-spares-1), 52.8 ps in the grade (layout of run fast-3), 63.7 ps in the drop's grade (layout of run drop-fast-4), 62.1 ps in the seven-bank derivative (layout of run 7bank-4, 61.0 ps in release 1.3's layout of run 7bank-3) and 72.1 ps in the wide derivative (layout of run wide-7), against the 50 ps that the plan asks for, all from the clock report of the project's final checks
* the SRAM timing inside the slow and fast Liberty views, which are written with the same typical view
* the SRAM's power, which is that view's 3.0 mW each at the workload (3.2 mW in the grades) and the assumed 3 mW each on top (3.18 mW in the grades, 6 mW for a fakeram_256x128), and the static drop near the SRAMs, where the worst points lie in every level but the wide derivative.

The worst setup paths (+36.4 ps at SS in the base, run signoff-9, +37.6 ps in the drop, run drop-signoff-2, and +35.1 ps in the grade, run fast-signoff-3) and the worst hold paths (+3.4 ps, +1.7 ps and +5.9 ps at FF, all from input ports) do not pass through an SRAM. Neither do those of the drop's grade (+26.9 ps at SS in the host update loop's multiply and +7.2 ps at FF between the clock domains, run drop-fast-signoff-2), the seven-bank derivative (+26.5 ps at SS in the host update loop's multiply and +7.7 ps at FF between the clock domains, run 7bank-signoff-3) or the wide derivative (+54.5 ps at SS in the target unit's host reciprocal and +6.5 ps at FF from ``scan_in[14]``, run wide-signoff-2).

Scan
----

Every flip-flop is a scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The base revision holds 11,395 in chains of 712 or 713 flops, the drop 12,065 in chains of 754 or 755, the grade 11,395 in chains of 712 or 713 (runs views-4, views-5 and views-6) and the drop's grade 12,065 in chains of 754 or 755 (run views-15-drop-fast), the 60 spare flops included. The seven-bank derivative holds 11,946 in chains of 746 or 747, its 68 spare flops included (runs views-13 and views-14-7bank), and the wide derivative 11,416 in chains of 713 or 714, its 81 spare flops included (run views-14-wide). The chains are stitched by location after global placement and stitched again in the order of the clock tree once it is built, so that chain neighbours share a leaf of the tree. Their order follows the layout and not the RTL, so it differs between the revisions. Shift mode is ``scan_en`` at 1 with both clock ports at 100 MHz in phase. In shift every clock gate is open, because the test enable of every ICG cell is driven from ``scan_en`` through its buffer tree, and the SRAM chip enables are held low so that the SRAM contents are kept. In every level the ``axi_clk`` flops (105) form the end of chain 15, behind one lockup latch (``scan_lockup_15_0``), which is transparent while ``clk`` is low and adds no shift cycle. In every level's final layout the latch stands beside the first ``axi_clk`` flop of chain 15, which captures from it (0.4 to 1.0 um away, 10.7 um in the base), and takes the ``clk`` leaf net of the last ``clk`` flop, which launches into it (32.2 to 112.7 um away) (the release 1.5.1 build, runs/lockup_latches.txt). The restitch after the clock tree places it so. The setting of both grades and the seven-bank derivative that places the stitch's latch at the launching flop moves only the latch with which the tree is built, which the restitch replaces. The ASAP7 scan flops have only an inverting output, so the data inverts at every flop of a chain.

The chain order for test pattern generation is ``build/views/base/cc_engine_scan_chains.txt`` for the base (run views-4), ``build/views/drop/cc_engine_scan_chains.txt`` for the drop (run views-5), ``build/views/fast/cc_engine_scan_chains.txt`` for the grade (run views-6), ``build/views/drop_fast/cc_engine_scan_chains.txt`` for the drop's grade (run views-15-drop-fast), ``build/views/7bank/cc_engine_scan_chains.txt`` for the seven-bank derivative (run views-14-7bank) and ``build/views/wide/cc_engine_scan_chains.txt`` for the wide derivative (run views-14-wide), each written by ``make views`` from the level's final database. It lists, for each chain, its ports, length, lockup latches and polarity at ``scan_out``, and every element in shift order with its clock and its polarity from ``scan_in`` and to ``scan_out``. Post-placement scan chain reordering, section 4, gives the reason for handing this order back with the netlist rather than the one from synthesis: patterns built on a stale order, or on a chain model that lacks a lockup latch, shift off by a fixed offset. ``make views`` therefore compares the file with the chains traced in the netlist view and flushes every chain of that netlist in simulation, and fails on any difference. In runs views-4, views-5, views-6, views-13, views-14-7bank, views-14-wide and views-15-drop-fast every chain agreed and all 16 were flushed. The scan shift that ``make signoff`` runs on each final layout traces the order from the final database in the same way and checks the netlist against it.

The constraints time the functional and the shift modes only. Capture with ``scan_en`` at 0 uses the functional mode's timing, and no separate test-capture mode is constrained.

Spare cells and metal-only changes
----------------------------------

The base, the drop and both grades carry 1,000 spare cells in 40 groups, the seven-bank derivative 1,140 in 47 groups over its wider rows, and the wide derivative 1,374 in 60 groups, in the band under its SRAMs and down each bank column, so that a change after the base layers are fixed can be made in metal alone. Each group holds inverters, a buffer, a hold delay cell, two-input NAND, NOR, AND, OR and XOR gates, AO21, AOI21, OAI21, AO22 and AOI22 gates, a scan flip-flop and a tie cell. The twenty groups over the register block and the AXI4-Lite slave (twenty-one in each derivative) hold more of the two-input gates and two scan flops. Every point of the standard-cell rows lies within 17 um of a group, and every point of the register block and slave within 13 um. In the seven-bank derivative these distances are at most 16.45 um and 12.31 um (run 7bank-signoff-3 on the layout of run 7bank-4), and in the wide derivative 13.14 um and 12.47 um (run wide-final-checks-1). The drop's grade has the drop's 40 groups at the drop's places, 15.94 um and 12.23 um (run drop-fast-final-checks-4). The plan's section Spare cells gives the composition and the placement, and its sections on the two derivatives their grids.

A spare gate's inputs are tied low through its group's tie cell, and its output is open. The spare scan flops are clocked by ``clk`` and stitched into the scan chains, with their data inputs tied low, so a spare flop taken into use is a scan flop from the start and the chain lengths do not change. A change that needs an ``axi_clk`` register would have to move a spare flop's clock pin to an ``axi_clk`` leaf net, which has not been tried.

A metal-only change is made in four scripted stages on the revision's final routed database, with the rehearsal change of the drop as the worked example (``make rehearsal-eco``, runs/rehearsal_eco.rst):

#. The change is written as a patch to the revision's sources, and its function checks are run on the patched copy.
#. The change is stated as logic beside the routed netlist (``eco/rehearsal/delta.sv``), whose ports are named nets of the routed netlist (``eco/rehearsal/bindings``). Synthesis maps it onto the masters of the spare cells alone, and each of its cells takes a free spare near the registers that it reads and drives. Before routing, the patched netlist is proved equal to the patched RTL (``make rehearsal-equiv``). Because a flip-flop of the patch sits in a spare scan flop, the check reads a copy of the netlist in which each such spare carries the name of the RTL register that it holds, from a map derived from this stage's report (``build/rehearsal/eco/register_map.txt``).
#. The edits are made on the routed database, the touched nets are routed again, and the stage fails if any cell, fill included, differs from the routed layout.
#. The patched layout is extracted and timed at both corners, and its GDS is written. A repair at this stage may only take further spares or change wiring.

Its own sign-off configuration (``signoff/cc_engine_rehearsal.toml``) takes the same limits, the patched RTL's netlist as the synthesized netlist, and a ``[frozen]`` table that keeps the base layers, ports, pins, pin order and outline against the revision's final layout. The rehearsal change ships in no revision.

Views
-----

``make views`` writes the views of both revisions, both speed grades and the two derivatives, each from its own final database, under ``build/views/base``, ``build/views/drop``, ``build/views/fast``, ``build/views/drop_fast``, ``build/views/7bank`` and ``build/views/wide``. ``make views-base``, ``make views-drop``, ``make views-fast``, ``make views-drop_fast``, ``make views-7bank``, ``make views-wide`` or ``make views REVISION=base`` write one level, and ``VIEW_RESULTS`` names another database for a single revision. A missing final database fails the target, and the layout is never rebuilt for the views.

=========================  ===============================  ====================================================================
View                       File                             Source
=========================  ===============================  ====================================================================
GDS                        ``cc_engine.gds``                copy of the ECO stage's GDS (``make eco``)
LEF abstract               ``cc_engine.lef``                written from the ECO stage's final database
Liberty, SS, TT and FF     ``cc_engine_slow.lib`` and so    written from the final database and SPEF, one corner per session,
                           on                               with the functional SDC less its driving cells
netlist                    ``cc_engine.v``                  written from the final database, without fill, decap and tap cells
SPEF                       ``cc_engine.spef``               copy of the ECO stage's extraction for its final report
SDC                        ``func.sdc``, ``shift.sdc``,     copies of the constraints, one file for each mode and the one that
                           ``flow.sdc``                     both source
scan chain order           ``cc_engine_scan_chains.txt``    traced on the final database, checked by shift simulation
crossing slack             ``logs/crossing.txt``            the Liberty sessions, one line for each path group and corner
placement by unit          ``runs/cc_engine_units.png``     ``make unit-picture``, and ``runs/cc_engine_drop_units.png`` and
                                                            ``runs/cc_engine_fast_units.png`` with ``REVISION=drop`` or ``fast``,
                                                            ``runs/cc_engine_7bank_units.png`` and ``runs/cc_engine_wide_units.png``
                                                            with ``make 7bank-unit-picture`` and ``make wide-unit-picture``,
                                                            ``runs/cc_engine_drop_fast_units.png`` with
                                                            ``make drop-fast-unit-picture``
=========================  ===============================  ====================================================================

Each Liberty view is written in a session with one corner loaded. With two corners in one session the fast view was seen to take the slow corner's minimum period. The three views share one SPEF, because the kit has one set of RC rules. The SDCs source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which a user of the views needs beside them. Every view is read back, and the pins of the LEF and of each Liberty view are compared with the netlist's ports, before the target passes. Runs views-4 and views-5 wrote every view of the base and the drop from the layouts of runs spares-1 and drop-spares-1 at commit ab0197c, and run views-12 wrote the views of all three levels again in the release 1.2 build, with the same crossing slacks to the tenth of a picosecond. In every level, every view holds 403 signal pins, as the netlist, and the LEF is 228.000 by 114.000 um with supply pins VDD and VSS. The views were read back for their pins only, and no run compared the Liberty arcs with the sign-off's timing. Run views-6 wrote every view of the grade from the layout of run fast-3 at commit c10d34f, with the same pin counts and outline. The grade's SDC copies are its own ``func.sdc`` and ``flow.sdc`` at its periods and the base's ``shift.sdc``. The placement pictures of all three levels are drawn from their final layouts in the release 1.2 build (run units-12). Run views-13 wrote every view of the seven-bank derivative from release 1.3's layout of run 7bank-3 at commit 90c2230, and run views-14-7bank wrote them again from the layout of run 7bank-4: 403 signal pins in every view, as the netlist (50,594 cells), a LEF of 240.192 by 120.096 um with supply pins VDD and VSS, and the base's SDC files, which it shares. Run views-14-wide wrote every view of the wide derivative from the layout of run wide-7 under ``build/views/wide``: 403 signal pins in every view, as the netlist (48,876 cells), a LEF of 228.000 by 114.000 um with supply pins VDD and VSS, as the base's, and the base's SDC files. The placement pictures of both derivatives are drawn from their final layouts, runs 7bank-4 and wide-7.

Registers
---------

The register maps of both revisions sit in the ``clk`` domain and answer over AXI4-Lite. The interface document gives the bits and rules of each register, and its section Final RTL drop those of the drop.

===============  ====================  ==========  ==========================================================
Offset           Name                  Reset       Drop
===============  ====================  ==========  ==========================================================
0x000            ID                    0x43430100  0x43430200
0x004            CONFIG                0x00006006  0x00086006, with the profile count (8) in [19:16]; 0x00007007 in the seven-bank derivative
0x010            FABRIC_BASE           8000        a write sets BASE_TARGET of all eight profiles, a read returns profile 0's
0x014            HOP_STEP              500         a write sets all eight profiles, a read returns profile 0's
0x018            TARGET_RANGE          10000       as base
0x01C            TARGET_ALPHA          5000        as base
0x020            HOST_TARGET           5000        as base
0x024            INCREASE_STEP         4096        a write sets all eight profiles, a read returns profile 0's
0x028            DECREASE_GAIN         3277        a write sets all eight profiles, a read returns profile 0's
0x02C            DECREASE_CAP          2048        a write sets all eight profiles, a read returns profile 0's
0x030            WINDOW_MIN            1           as base
0x034            WINDOW_MAX            0xFFFFFF    as base
0x038            INIT_WINDOW           40960       as base
0x040            FLOW_CMD              0           as base
0x044 to 0x050   FLOW_STATE_A/B_LO/HI  0           as base
0x060            ACK_COUNT             0           as base
0x064            RANGE_DROPS           0           as base
0x068            DECREASES             0           as base
0x100 to 0x1F0   profiles              .           profile p at 0x100 + 0x20 p: BASE_TARGET (+0x00), HOP_STEP (+0x04), INCREASE_STEP (+0x08), DECREASE_GAIN (+0x0C), DECREASE_CAP (+0x10), reset as the base's registers (SLVERR in the base)
===============  ====================  ==========  ==========================================================

Every other offset answers SLVERR with no effect in both revisions, and so do +0x14 to +0x1C of each profile in the drop. Software tells the revisions apart by ID or CONFIG. The seven-bank derivative keeps the base's map and ID, so software tells it from the base by CONFIG alone. The wide derivative keeps the base's map, ID and CONFIG, so software cannot tell it from the base and has no need to. Because every profile resets to the base's values and a write to a base offset reaches all eight, software written for the base drives the drop exactly as it drives the base, for every class. A profile write holds the intake as a base parameter write does.

Known limits
------------

* The SRAM is modelled by a typical view only. Every figure listed under Estimates from the SRAM's typical view is an estimate.
* The kit has no antenna rules, so the sign-off's antenna check is not applicable and antennas are unchecked.
* The kit has one set of RC rules, so the SS, TT and FF views share one SPEF and no RC corner is timed.
* No test-capture mode is constrained. Capture is covered only by the functional mode's timing.
* Input hold at FF holds only with the specified port driver, with +3.4 ps in the base, +1.7 ps in the drop, +5.9 ps in the grade, at least +7.2 ps in the drop's grade, at least +7.7 ps in the seven-bank derivative and +6.5 ps in the wide derivative (see Port budgets, drivers and loads).
* The drop's planned utilization is 52%, corrected from the requirements' estimate of about 54% to the measured growth of its logic (the plan's section Final RTL drop, Layout). Its layout reads 52.5%.
* In the seven-bank derivative, ``cc_update`` and ``cc_target`` have swapped the places that its plan gave them, and ``cc_pacing`` sits under bank 6's pair, 165 um from ``cc_update`` (the plan's section Derivative with seven banks, Placement by unit, run 7bank-3, from which no unit centre of run 7bank-4 lies more than 2 um). Its timing and routing were met as placed.
* In the wide derivative, ``cc_intake`` lies under the ACK pins from the middle of the band eastwards rather than at the south-west, because ``cc_target`` fills the west end of the band and the first two bank columns, and ``cc_pacing`` sits at the top of the east column beside the output FIFO (the plan's section Derivative with one wide SRAM a bank, Placement by unit, run wide-7). Only the banks' registers have regions, and its timing and routing were met as placed.
* In the wide derivative the band under the SRAMs carries the busiest routing. At the placement of run wide-7 the router's congestion map reads up to 91.7% at the feet of the bank columns and 94.3% at most in the band, with no gcell over capacity. A trial whose stitch placed the lockup latch at its launching flop before the clock tree, as the stitch of the grades and the seven-bank derivative does, left one gcell edge in the band over capacity after the tree (run wide-5), so the derivative keeps the stitch's default. In that trial too the restitch after the tree put the final latch beside its first ``axi_clk`` flop, as it does in every level. In the final layout the latch stands 0.4 um from that flop, on the ``clk`` leaf net of its launching flop 77.8 um away (the release 1.5.1 build, runs/lockup_latches.txt). The latch's clock slew there is 37.1 ps at TT against the limit of 60 ps (run wide-signoff-2).
* The wide derivative's lower power than the base's (77.2 mW against 94.7 mW at the workload) is an artifact of the kit's SRAM model, which gives a fakeram_256x128 the clock energy and leakage of a fakeram_256x64. It is not a saving in silicon (see Power).
* Placement departs from the floorplan for the loop, ``cc_target``, ``cc_pacing`` and ``cc_regs`` in all three levels, and the units sit in other places in the base than in the drop and the grade (the plan's section Placement by unit, drawn from the final layouts in the release 1.2 build, run units-12). No unit has a region, and every level met its timing as placed.
* The equivalence check of a metal-only patch before routing proves the rehearsal's patched netlist in under a minute, but with its two clocks it has never decided a fault. On three bad copies of that netlist, one of them a fault that a single AXI4-Lite write would show, it ended undecided at its budget of 1,200 s, and so did two trials on that copy with a reset that counts a tick of each clock. Its reports give the reasons: once a fault is in, the hints from the rehearsal's synthesis decide no compare point, and a reset of the two clocks counts no tick, so a difference found holds only for clocks out of step and is not reported. With ``axi_clk`` tied to ``clk`` in both designs the check passes the patch in 20 s and finds a difference on all three bad copies (runs rehearsal-equiv-tie-1 and rehearsal-equiv-tie-bad-1 to -3). A pass under the tie pairs no register one to one and cannot see which clock a register takes, so it proves no patch under the block's two clocks, and the check keeps its two clocks. With two clocks its failure does not point at a fault, and a faulty patch is left to the bench and sign-off's checks on the routed netlist (the verification document, section Rehearsal change).
* A spare flip-flop is a ``clk`` register. A metal-only change that needs an ``axi_clk`` register would move a spare flop's clock pin to an ``axi_clk`` leaf net, which no run has tried.
* The chain order files were read only by the project's scan shift check. No tool for test pattern generation runs in this flow.
* The SRAM clock lead is judged with each arrival taken midway between its early and late value. With the early SRAM clock against the late register the drop's grade's least lead at FF is 46.9 ps (bank 0's second SRAM, run drop-fast-final-checks-4), under the 50 ps that the midway figure meets with 63.7 ps.
* The testbench's own limits (counters not run to their wrap, the two resets not asserted together) are listed in the verification document.

Open items
----------

==========================================  =====================================================================
Item                                        Reason
==========================================  =====================================================================
drop's register map                         it waits on the storage customer's approval of the profile register
                                            map
pre-route equivalence of a metal-only       with its two clocks the check has decided no bad input, and a pass
patch                                       with ``axi_clk`` tied to ``clk`` proves no patch (see Known limits)
==========================================  =====================================================================
