Seven-bank derivative
=====================

The derivative ``cc_engine_7bank`` is the base revision's function with seven banks, fourteen SRAMs and 1,792 flows, laid out at the base's clocks in an outline of its own (the plan, section Derivative with seven banks). Its netlist (44,925 cells, run 7bank-synth-1) was placed in both SRAM arrangements of the plan, laid out once at the plan's estimate of the outline to measure its cell area, then again in the outline set from that measure, in both arrangements. The mirror image, bank 6 on the west edge, was the derivative's layout of release 1.3 (run 7bank-3), signed off in run 7bank-signoff-2. Release 1.4 lays it out again with every SRAM clocked from the root of the register tree (run 7bank-4, signed off in runs 7bank-signoff-3 and -4, section Hold buffers by path). All layout runs are at 8 threads.

.. image:: cc_engine_7bank_small.png
   :width: 640

Runs
----

Setup is the worst slack at SS and hold the worst at FF, the flow's figures after the ECO unless a sign-off run is named. No run had a failing endpoint at placement, so the placement row gives the worst slack alone. Overflow counts the gcell edges over their adjusted capacity in the global route after the clock tree. Hold buffers are counted after the tree, at global route and in the ECO. The SLVT share is the flow's count, which ``scripts/check_vt`` gives as well on the final DEFs.

======================  ==================  ==================  ==================  ==================  ==================
Figure                  7bank-trial-1       7bank-1             7bank-2             7bank-west-2        7bank-3
======================  ==================  ==================  ==================  ==================  ==================
arrangement             both                bank 6 east         bank 6 east         bank 6 west         bank 6 west
outline, um             239.76 x 119.88     239.76 x 119.88     240.192 x 120.096   240.192 x 120.096   240.192 x 120.096
what changed            placement and       first layout, to    outline for 50%     the mirror image,   the mirror image
                        trial route of      measure the cell    from 7bank-1's      to global route     to GDS, as the
                        both arrangements   area                area                after the tree      derivative
setup at placement      +21.0 east,         +22.6 ps            +18.1 ps            +15.8 ps            +15.8 ps
                        +17.1 west
trial global route      0 over, both        .                   0 over              0 over              0 over
overflow after tree     .                   1 (M2)              6 (M6, M7)          0                   0
final setup             .                   +25.7 ps            +23.0 ps            .                   +36.8 ps, sign-off
                                                                                                        +43.1 ps
final hold              .                   +10.0 ps            +10.0 ps            .                   +10.0 ps, sign-off
                                                                                                        +7.0 ps
SLVT share              .                   4.1%                10.4%               .                   8.6%
cell area               .                   8,456.7 um2         8,472.7 um2         .                   8,469.2 um2
utilization             .                   48.7%               50.1%               .                   50.1%
hold buffers            .                   590 + 376 + 12      1,219 + 202 + 10    1,104 + 74          1,104 + 74 + 39
power                   .                   .                   .                   .                   107.2 mW
======================  ==================  ==================  ==================  ==================  ==================

7bank-trial-1 placed both arrangements at the plan's estimate with the base's spare grid. The first placement of bank 6 on the east stopped in the spare script, which found no row for a group centre that fell inside the SRAM row, since the derivative's rows continue beside the row in the corner that it leaves free. The spare grid now covers the rows below the SRAM row, with groups of their own in that corner and centres inside an SRAM's keep-out moved out of it (the plan's finding B2). The spare check then found a row corner 17.6 um from its nearest group in the mirror image, against 17 um, and the grid was given eleven columns. The speed grade's record of a lockup latch hung 110 um from its clock leaf led to the stitch placing each latch at its launching flop before the clock tree from the first layout on. The restitch after the tree replaces it by one beside its capturing flop on the launching flop's ``clk`` leaf net, as in every level: in the final layout (7bank-4, rebuilt byte for byte in the release 1.5.1 build) 0.5 um from the capturing flop and 55.7 um from the launching flop (runs/lockup_latches.txt).

7bank-1 held 8,456.7 um2 of cells at 48.7%. The outline was then set for 50%, 240.192 x 120.096 um (the plan, section Derivative with seven banks, gives the arithmetic), and both arrangements were laid out again in it.

Choice of arrangement
---------------------

Both arrangements were placed from the same netlist in the final outline, and both trial global routes had no gcell over capacity. The maps show each gcell's usage in the router's congestion map, from dark blue at 0% through green and yellow to red at 100%, with the SRAMs in white and the 10 um in front of each channel mouth in cyan (``make 7bank-congestion-map``).

.. image:: cc_engine_7bank_east_congestion.png
   :width: 640

Bank 6 on the east edge (placement of run 7bank-2).

.. image:: cc_engine_7bank_west_congestion.png
   :width: 640

Bank 6 on the west edge (placement of run 7bank-west-2).

The SRAMs read high, because the router counts only the layers above their pins there. The busiest cells are the bank strips under the row, where the read data of every bank turns towards the middle. The channel mouths read alike in both:

=========  ===================  ===================
Bank       East, mean / max %   West, mean / max %
=========  ===================  ===================
0          61.9 / 94.4          62.3 / 94.4
1          72.1 / 94.4          70.2 / 100.0
2          67.3 / 97.1          71.1 / 97.3
3          71.5 / 97.1          67.6 / 97.2
4          74.7 / 97.1          72.5 / 94.4
5          79.2 / 94.3          79.1 / 100.0
6          72.9 / 97.1          71.5 / 94.6
=========  ===================  ===================

Bank 6's paths at placement (``make 7bank-bank-paths``), worst setup slack at SS:

===================================================  ==========  ==========
Path                                                 East        West
===================================================  ==========  ==========
SRAM read data to the bank's capture registers       529.5 ps    530.5 ps
capture registers onwards to the loop                223.3 ps    370.0 ps
write-back from registers into the SRAM inputs       654.8 ps    648.1 ps
worst placed path of the block                       +18.1 ps    +15.8 ps
===================================================  ==========  ==========

Neither arrangement is short anywhere at placement: bank 6's paths keep hundreds of picoseconds, and the worst placed paths, 2.3 ps apart, both lie in the target unit's products, not near bank 6. At the plan's estimate the same comparison had given the onward path 471.7 ps east and 210.7 ps west, so that figure moves with each placement more than it differs between the arrangements. The global route after the clock tree decided: with bank 6 on the east it left six gcell edges over their adjusted capacity, five on M6 and one on M7, in the strips of banks 3 and 4 at x 122 to 161 um and y 57 to 71 um, among ordinary signal nets and the clock and reset nets that descend from the north pins (run 7bank-2). With bank 6 on the west it left none (run 7bank-west-2). The mirror image is the derivative's layout.

7bank-3 is the mirror image built as the derivative's variant. Its netlist, placement, tree and routing are those of 7bank-west-2, figure for figure. After routing, four endpoints missed hold (worst -4.1 ps at FF on ``axi_clk``), and the ECO stage repaired them with 39 buffers to +10.0 ps in the flow.

Sign-off
--------

Run 7bank-signoff-1 passed 28 checks and failed ``record`` alone, since the derivative had no row in runs/signoff.csv yet. The project's clock report could not run on it (``14 SRAMs found, 12 expected``), since it held every level to the base's bank count, and now expects two SRAMs a bank of the level that it checks. Run 7bank-signoff-2, with ``--record``, wrote the derivative's row.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed
  figures: ... die_area_um2=28846 core_area_um2=26748 cell_area_um2=8469.2 ... power_mw=107.19
           setup_slack_ns=0.043067 hold_slack_ns=0.007029 ...

Sign-off's power check gives the power at TT averaged over the whole run of the bench's workload test, from power-up reset to its last check. In both levels the test sends 3000 ACKs one a cycle, stepping through the banks, and its cycle count reads 3,768 once the last of their updates has left the block. The derivative's test then reads back seven flows over the AXI4-Lite port where the base's reads six, and its run is 78 cycles of ``clk`` longer. Its ACKs also go to other flows than the base's, and its bench counts 112 updates with a decrease against 96.

===================================  ========================  ============================  ==========
Figure                               base (release-1.3-base)   derivative (7bank-signoff-2)  change
===================================  ========================  ============================  ==========
total power                          94.7 mW                   107.2 mW                      +13.2%
SRAMs                                72.0 mW                   84.1 mW                       +16.7%
clock network                        5.19 mW                   5.26 mW                       +1.4%
registers                            13.0 mW                   13.3 mW                       +1.9%
combinational                        4.44 mW                   4.62 mW                       +3.9%
leakage                              1.66 mW                   1.95 mW                       +17.4%
cycle at the end of the ACK window   3,768                     3,768                         0
``clk`` cycles of the run            4,308                     4,386                         +78
workload time                        4,058.7 ns                4,132.2 ns                    +1.8%
energy of the workload               384.2 nJ                  442.9 nJ                      +15.3%
===================================  ========================  ============================  ==========

Each SRAM draws 6.0 mW at the workload, the 3 mW that the sign-off configuration charges for it and 3.0 mW from its Liberty view, of which 2.86 mW is the clock pin's energy (1.345 pJ an edge) and 0.13 mW leakage. The two further SRAMs therefore take 12.0 mW of the 12.5 mW difference, and the logic the other 0.5 mW. The total is the sum of the SRAMs, the clock network, the registers and the combinational logic, and leakage is part of these, 1.55 mW of it in the base's SRAMs and 1.80 mW in the derivative's. The energy grows by more than the power because the run is 1.8% longer. A cycle of the run costs 101.0 pJ against 89.2 pJ, 13.2% more, as the power does. Run release-1.3-7bank gave the same figures for the derivative. The base's layout in run release-1.3-base is that of spares-1 byte for byte, and its figures equal those that the speed grade's record gives for run signoff-9.

The project's own checks on the final layout of 7bank-3 all pass: floorplan (45 items, utilization 50.1%), spares (47 groups, 16.45 um worst and 12.31 um over the register block), SLVT 8.6%, scan shift through 16 chains, no unknown output after reset, and the clock report (port registers within 22.2 ps of their mean at SS, SRAM clock lead 61.0 ps at FF at the least, phase window 43.0 ps lead and 55.8 ps lag at FF).

The derivative's placed netlist was proved equal to its RTL by ``make 7bank-equiv`` in the CI runs of the release (runs ci-13 and ci-13b), Sign-off's ``equiv`` check proved its final netlist equal to the synthesized netlist, and its ``rtl`` check compared the final netlist with the RTL, 700 of its 36,843 compare points by 20,000 random cycles rather than by proof, as its note says (run 7bank-signoff-2).

Not run: a sweep of the band height, the mouth blockage depth or the spare grid beyond the eleven columns; the east arrangement's ECO and sign-off.

Hold buffers by path
--------------------

The derivative's layout (7bank-3) holds 1,117 buffers of the stock hold repair against the grade's 602 (fast-3), at the same 10 ps hold margin. ``make 7bank-hold-classes`` and ``make fast-hold-classes`` (``flow/hold_classes.tcl``) class every buffer that a hold repair inserted in a final layout by the worst hold path through it at SS or FF, on the flow's extraction. A path that ends at a scan input, a scan enable or a lockup latch, or starts at a scan port, is a shift path. Of the rest, a path that ends at an SRAM pin is an SRAM input, one that starts at a port an input port path, and one between registers of ``clk`` and ``axi_clk`` a crossing. The script stops on a buffer with no timed path through it or on a path that fits no class, and it does so on ``tests/cases/hold_classes_output_port.tcl``, which makes a hold buffer of the grade's layout drive the port ``rate_valid`` alone (``FLW-0996 hold path ends at the port rate_valid``).

Each cell gives the stock repair's buffers, then all hold buffers with the delay cells at the crossing sources, those of the global route's repair and those of the ECO. The stock repair's count takes in the 13 buffers of 7bank-3's setup pass after the tree, and in e2-trial-1 the 24 of the setup repair at global route. Every hold buffer of the three layouts is LVT.

======================  ==================  ==================  ==================
Class                   fast-3              7bank-3             e2-trial-1
======================  ==================  ==================  ==================
scan shift              55 / 75             45 / 69             72 / 95
SRAM input              0 / 0               0 / 0               0 / 0
input port              432 / 532           822 / 909           599 / 692
crossing                69 / 168            64 / 141            59 / 139
other register paths    46 / 91             186 / 200           68 / 89
total                   602 / 866           1,117 / 1,319       798 / 1,015
======================  ==================  ==================  ==================

(runs hold-classes-fast-1, hold-classes-7bank-1 and the classes of e2-trial-1)

The derivative's excess lies on the paths from ``ack_desc`` into the intake's ``skid`` and ``desc`` registers (813 stock buffers on 303 endpoints, against 428 on 233 in the grade) and on register paths into the intake's first stage and among the banks (186 against 46). The hold margin and the placement of the lockup latches are the grade's, and the excess comes from the clock tree, which the outline and the SRAM arrangement shape. ``flow/cts_finish.tcl`` hangs each SRAM clock on the register tree at the tap whose lead at SS is nearest ``SRAM_CLOCK_LEAD_SLOW`` (100 ps) while still 50 ps at FF. The derivative's tree is longer than the grade's (240.6 to 261.6 ps of latency as the tree builder reports it, against 231.1 to 242.0 ps), so the root's output leads the SRAMs by 124 to 150 ps at SS, against 89 to 111 ps in the grade, and the search went one level down for bank 6's and bank 4's pairs. Their four buffers hang on ``clknet_1_0_0_clk``, one of the root's two branches, and their inputs and wires slow every register under it. At FF, on the placement's estimates after the tree, the registers west of x = 80 um then arrive 13 to 16 ps after the mean and those east of x = 100 um 3 to 13 ps before it. The intake straddles that line, and its registers lie 11 ps before to 18 ps after the reference register of the input delays, against 2 ps before to 4 ps after in the grade. Input-port hold is taken against that reference, so each late capture register behind ``ack_desc`` and each path from the early half into the late half took more buffers: the hold repair after the tree found 458 endpoints with -5,690 ps of total slack under the margin, against 412 and -2,640 ps in the grade. With the four buffers moved onto the root net in 7bank-3's clock tree database, the mean arrival of every 20 um square came within 6 ps of the block's mean.

The earlier layouts bear this out. 7bank-2 hung eleven of its fourteen SRAM buffers on the same branch net (its final DEF), and in 7bank-1 only bank 6's pair arrived late enough at its SRAMs to have been tapped below the root (its tree report; its databases were not kept):

==============  ====================  ==========================  ==================
Run             SRAM buffers below    ``clk`` registers at FF     stock hold buffers
                the root              after the tree, ps          after the tree
==============  ====================  ==========================  ==================
7bank-1         2                     157.1 to 177.2              590
7bank-2         11                    174.2 to 207.8              1,219
7bank-3         4                     159.6 to 194.2              1,104
e2-trial-1      0                     161.8 to 178.2              773
fast-3          0                     149.8 to 162.5              602
==============  ====================  ==========================  ==================

Run e2-trial-1 built 7bank-3 again in a clone with ``SRAM_CLOCK_LEAD_SLOW = 150`` in ``flow/7bank.mk``. Its netlist, placement and tree before the SRAM taps are 7bank-3's (+15.8 ps at placement, the same tree figures), and every SRAM is clocked from the root's output. The stock repair after the tree found 432 endpoints with -2,841 ps and added 773 buffers, and the layout holds 1,015 hold buffers in all against 1,319.

==================================  ==================  ==================
Figure                              7bank-3             e2-trial-1
==================================  ==================  ==================
hold buffers, tree + route + ECO    1,104 + 74 + 39     773 + 107 + 21
final setup at SS, flow             +36.8 ps            +20.1 ps
final hold at FF, flow              +10.0 ps            +9.9 ps
setup / hold, sign-off slack check  +43.1 / +7.0 ps     +26.5 / +7.7 ps
SRAM clock lead at FF, least        61.0 ps             62.1 ps
``clk`` registers at FF, spread     37.0 ps             17.9 ps
SLVT share                          8.6%                9.1%
cell area                           8,469.2 um2         8,426.4 um2
utilization                         50.1%               49.8%
overflow after the tree             0                   0
==================================  ==================  ==================

Sign-off's figures for 7bank-3 are those of run 7bank-signoff-2, and for e2-trial-1 its slack check alone (36 of 36 items). The worst setup path of e2-trial-1 is the host update loop's multiply halves (``increase_high_c7[42]``), not an SRAM path. That endpoint had +40.4 ps in 7bank-3, where its capturing clock also arrived about 45 ps before the launching one, and the trial's data path to it is 15.8 ps slower after the repairs, for a reason not traced. On e2-trial-1's final layout the scan shift flushed all 16 chains, and the spares, SLVT, unknown-output and clock report checks passed. The floorplan check failed on it: the repairs had rebuffered the nets of ``scan_in[1]`` to ``scan_in[5]`` through CKINVDCx20 clock inverters, at which that check's chain trace stops (chains 1 to 5 read 0 flops), while the scan shift check follows them. The floorplan check's trace has to follow such inverters before this layout can pass it. The SLVT share does not follow the hold buffers, which are all LVT: e2-trial-1 holds 9.1% against 7bank-3's 8.6%, and 7bank-1's 4.1% was not traced. Of the 196 stock buffers that e2-trial-1 still holds over the grade, 167 sit on input port paths, into ``desc`` (214 against 115) and ``skid`` (379 against 313). They were not traced further.

The cause lies in the flow's SRAM tap search, which judges a tap by the SRAM's own lead and not by the load that it puts on a branch of the register tree, together with the lead that it aims at at SS (``SRAM_CLOCK_LEAD_SLOW``, 100 ps), which was set for the base's shorter tree. Clocking every SRAM from the root's output, as e2-trial-1 does by its setting, kept each target checked on it: setup and hold at SS and FF, the SRAM clock lead at FF, the SLVT share, scan shift and the global route without overflow, at a cost of 16.6 ps of setup slack at sign-off. The floorplan check's chain trace and the whole sign-off were not run to a pass on it.

Release 1.4 takes the change. ``flow/7bank.mk`` sets ``SRAM_CLOCK_LEAD_SLOW`` to 150 ps, so every SRAM is clocked from the root's output, and the floorplan check's chain trace now follows clock inverters. Run 7bank-4 laid the derivative out again from the same netlist with it (final DEF sha256 a30a3779…); its hold buffers and figures are e2-trial-1's:

==================================  ==================  ==================
Figure                              7bank-3             7bank-4
==================================  ==================  ==================
stock / all hold buffers            1,117 / 1,319       798 / 1,015
setup / hold, sign-off              +43.1 / +7.0 ps     +26.5 / +7.7 ps
power at the workload, sign-off     107.19 mW           107.14 mW
cell area, sign-off                 8,469.2 um2         8,426.4 um2
wire length, sign-off               381,112 um          384,026 um
SLVT share                          8.6%                9.1%
==================================  ==================  ==================

(runs 7bank-signoff-2 and hold-classes-7bank-1 for 7bank-3; 7bank-signoff-3 and hold-classes-7bank-2 for 7bank-4)

Sign-off run 7bank-signoff-3 ended ``SIGNOFF PASS`` with 29 checks, and the project's own checks passed on the final layout: the floorplan check (45 passed), spares, SLVT, the scan shift of all 16 chains, unknown outputs and the clock report, whose least SRAM lead at FF is 62.1 ps with no hold buffer on an SRAM input. Run 7bank-signoff-4 repeated the sign-off with ``--record`` and wrote the derivative's row of ``runs/signoff.csv`` (``SIGNOFF PASS``, 28 checks, record not applicable while it writes). The unit picture was drawn again from 7bank-4 (below, and the plan's table), and every unit's centre lies within 2 um of 7bank-3's, since placement is unchanged up to the tree.

Worst paths at release 1.5
--------------------------

In the release 1.5 build, which rebuilt the layout of run 7bank-4 byte for byte, sign-off named these worst paths (``runs/signoff_excerpts/release-1.5-7bank_timing.txt``):

* setup at SS, +26.5 ps: ``u_datapath.host_window_c6[14]`` to ``u_datapath.u_host_update.increase_high_c7[42]``, the host update loop's multiply (high half), limited by the loop's stage of one cycle, as in the drop; the 16.6 ps that it lost against release 1.3's layout lie on this multiply and were not traced;
* hold at FF, +7.7 ps: ``u_axi_slave.axi_request_data[17]`` to a parameter register of the register block (``gen_parameter[9]``), an ``axi_clk`` to ``clk`` crossing, limited by the 30 ps phase allowance that the constraints add to the hold uncertainty between the clocks and by the flow's 10 ps margin to which its delay cells and repairs pad it, less what sign-off's extraction reads below the flow's.
