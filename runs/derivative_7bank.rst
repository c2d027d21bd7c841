Seven-bank derivative
=====================

The derivative ``cc_engine_7bank`` is the base revision's function with seven banks, fourteen SRAMs and 1,792 flows, laid out at the base's clocks in an outline of its own (the plan, section Derivative with seven banks). Its netlist (44,925 cells, run 7bank-synth-1) was placed in both SRAM arrangements of the plan, laid out once at the plan's estimate of the outline to measure its cell area, then again in the outline set from that measure, in both arrangements. The mirror image, bank 6 on the west edge, is the derivative's layout (run 7bank-3), signed off in run 7bank-signoff-2. All layout runs are at 8 threads.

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

7bank-trial-1 placed both arrangements at the plan's estimate with the base's spare grid. The first placement of bank 6 on the east stopped in the spare script, which found no row for a group centre that fell inside the SRAM row, since the derivative's rows continue beside the row in the corner that it leaves free. The spare grid now covers the rows below the SRAM row, with groups of their own in that corner and centres inside an SRAM's keep-out moved out of it (the plan's finding B2). The spare check then found a row corner 17.6 um from its nearest group in the mirror image, against 17 um, and the grid was given eleven columns. The speed grade's record of a lockup latch hung 110 um from its clock leaf led to placing each latch at its launching flop from the first layout on.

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

The workload run of the bench, 3000 ACKs one a cycle stepping through the banks, drew at TT:

===========================  ==================  ==================
Figure                       base (signoff-9)    derivative
===========================  ==================  ==================
power at the workload        94.65 mW            107.19 mW (+13.2%)
energy of the workload       384.2 nJ            442.9 nJ (+15.3%)
bench cycles                 3,768               3,768
SRAMs at 3 mW each           36 mW               42 mW
===========================  ==================  ==================

The project's own checks on the final layout of 7bank-3 all pass: floorplan (45 items, utilization 50.1%), spares (47 groups, 16.45 um worst and 12.31 um over the register block), SLVT 8.6%, scan shift through 16 chains, no unknown output after reset, and the clock report (port registers within 22.2 ps of their mean at SS, SRAM clock lead 61.0 ps at FF at the least, phase window 43.0 ps lead and 55.8 ps lag at FF).

The derivative's placed netlist was proved equal to its RTL by ``make 7bank-equiv`` in the CI runs of the release (runs ci-13 and ci-13b), Sign-off's ``equiv`` check proved its final netlist equal to the synthesized netlist, and its ``rtl`` check compared the final netlist with the RTL, 700 of its 36,843 compare points by 20,000 random cycles rather than by proof, as its note says (run 7bank-signoff-2).

Not run: a sweep of the band height, the mouth blockage depth or the spare grid beyond the eleven columns; the east arrangement's ECO and sign-off.
