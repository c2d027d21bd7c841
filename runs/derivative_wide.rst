Wide derivative
===============

The derivative ``cc_engine_wide`` is the base revision's function with one fakeram_256x128 a bank, six SRAMs and 1,536 flows, laid out at the base's clocks in the base's slot with the base's pins (the plan, section Derivative with one wide SRAM a bank). Its netlist (43,243 cells with the six SRAMs, run wide-synth-1) was placed and routed globally in both SRAM arrangements of the plan, both were laid out after the clock tree, and the comb was kept. Four more layouts of the comb set the bank regions, the column feet and the lockup latches. The final layout is that of run wide-7, signed off in run wide-signoff-2. All layout runs are at 8 threads.

Runs
----

Setup is the worst slack at SS and hold the worst at FF, the flow's figures after the ECO unless a sign-off run is named. No run had a failing endpoint at placement, so the placement row gives the worst slack and, where the classes were counted (``make wide-path-classes``), the endpoints within 52.3 ps by class: multiplier halves, excess products, reciprocal and other paths. Overflow counts the gcell edges over their adjusted capacity in the global route after the clock tree. Hold buffers are those of the repair after the tree and of the ECO. The SRAM clock lead is the least lead of an SRAM over its earliest input register at FF, from the clock report, on the placement's estimate after the tree or on the extracted final layout (wide-7).

======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                  wide-comb-1         wide-back-to-        wide-comb-3         wide-comb-4         wide-5              wide-6              wide-7
                        + wide-route-1      back-1 + route-1
======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
arrangement             comb                back to back        comb                comb                comb                comb                comb
what changed            first layout        first layout        bank regions of     soft blockage       stitch's lockup     band density cap    wide-comb-4 again
                                                                4.5 um              under the column    latch at its        of 55% (trial)      (final)
                                                                                    feet                launching flop
setup at placement      +20.6 ps (42, 86,   +31.3 ps (8, 9,     +23.1 ps            +21.6 ps            +24.0 ps            failed at detailed  +21.6 ps
                        11, 27)             3, 0)                                                                           placement
overflow, trial route   0                   0                   .                   .                   .                   .                   0 (map below)
overflow after the      0                   1                   2                   0                   1                   .                   0
tree
final setup             +48.6 ps            +28.7 ps            +29.2 ps            +47.9 ps            +31.2 ps            .                   +47.9 ps; +54.5 ps
                                                                                                                                                sign-off
final hold              +10.1 ps            +10.1 ps            +10.0 ps            +10.0 ps            +10.0 ps            .                   +10.0 ps; +6.5 ps
                                                                                                                                                sign-off
SRAM clock lead at FF   87.8 ps             88.6 ps             .                   .                   .                   .                   72.1 ps extracted
hold buffers            565 + 46            710 + 22            669 + 16            565 + 37            741 + 24            .                   565 + 37
SLVT share              10.0%               5.9%                9.7%                8.1%                9.6%                .                   8.1%
cell area               7,998.5 um2         8,039.6 um2         8,108.0 um2         8,125.3 um2         8,131.0 um2         .                   8,125.3 um2
utilization             50.1%               50.3%               50.8%               50.9%               50.9%               .                   50.9%
power                   76.8 mW             .                   .                   .                   .                   .                   77.2 mW
                        (wide-signoff-1)                                                                                                        (wide-signoff-2)
======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================

The first trees of both arrangements (run wide-cts-1) hung the SRAM clocks where the tap search, aimed at the base's 100 ps at SS, found that lead, which in the derivative's longer tree lay on branches for four of the six SRAMs in the comb and five in back to back. Their earliest input registers then led them by 41.7 ps (comb) and 29.8 ps (back to back) at FF, under the 50 ps asked, and back to back took two hold buffers on SRAM inputs. With every SRAM clocked from the root (``SRAM_CLOCK_LEAD_SLOW`` 150 ps, run wide-cts-2), the least lead at FF was 87.8 ps and 88.6 ps, with no hold buffer on an SRAM input, as in the base, and these trees are the ones laid out in wide-route-1. The SRAM clock buffers stand in the bank columns beside the clock pins in every run.

Run wide-comb-2 made each bank's whole column a region. The placer keeps other cells out of a region, so the band had to hold every other cell and global placement stopped at 126% there. wide-comb-3 narrowed the regions to 4.5 um strips beside the access strips and held every bank's registers in its column, but its global route after the tree left two M2 gcell edges over capacity at bank 2's column foot beside the pins (x 95.2 um, y 21 to 24.5 um). wide-comb-4 keeps global placement off a 5.4 um strip under each foot, as under the base's channel mouths, and routed clean.

Sign-off of wide-route-1's comb (run wide-signoff-1) passed 27 checks and failed three. The frozen table read the base's final DEF, which holds fakeram_256x64, with the derivative's views, so it now starts from the base's slot (``scripts/slot_def``), and its core taken from the rows is allowed to change. The record check had no row yet. The clocks check read 62.1 ps of slew at TT on the clock pin of ``scan_lockup_15_0`` against 60 ps. wide-5 set the stitch before the clock tree to place each lockup latch at its launching flop, as the grades and the seven-bank derivative do, and its global route after the tree then left one M2 edge in the band over capacity (x 84.4 um, y 17.1 um). The setting moves only the latch with which the tree is built: the restitch after the tree, the same script in that run as now, replaces it by one beside its capturing flop, the first ``axi_clk`` flop of chain 15, on the launching flop's ``clk`` leaf net, so wide-5's final latch stood beside that flop, as in every level. A trial (wide-6, in a clone, not kept) capped the band's placement density at 55% to move cells into the columns, but the placer and the detailed placement took the partial blockage as a full one (34,753 sites short). wide-7 is wide-comb-4 again, and its lockup latch met the slew limit (run wide-signoff-2, clocks 16 of 16); it stands 0.4 um from its capturing flop and 77.8 um from its launching flop (runs/lockup_latches.txt, the release 1.5.1 build, in which wide-7 rebuilt byte for byte).

Choice of arrangement
---------------------

Both arrangements were placed from the same netlist, and both trial global routes had no gcell over capacity. The maps show each gcell's usage in the router's congestion map, from dark blue at 0% through green and yellow to red at 100%, with the SRAMs in white and each column's foot in cyan (``make wide-congestion-map``, runs congestion-wide-comb-1 and congestion-wide-back-to-back-1).

.. image:: cc_engine_wide_congestion.png
   :width: 100%

The comb (placement of run wide-comb-1).

.. image:: cc_engine_wide_back_to_back_congestion.png
   :width: 100%

Back to back (placement of run wide-back-to-back-1).

The SRAMs read high, because the router counts only the layers above their pins there. The busiest gcells lie in the band under the macros and at the feet of the columns nearest the middle, where the banks' traffic meets the loop:

==========================  ===================  ===================
Region                      comb, mean / max %   back to back,
                                                 mean / max %
==========================  ===================  ===================
column feet                 49.1 to 67.1 /       edge 50.7 / 89.2 and
                            80.6 to 94.3         53.1 / 88.6; shared
                                                 65.6 / 94.4 and
                                                 57.9 / 91.2
band                        55.4 / 94.3          56.4 / 97.2
worst gcell                 97.1                 100.0
==========================  ===================  ===================

Each bank's paths at placement (``make wide-bank-paths``, worst setup slack at SS) left hundreds of picoseconds in both:

======================================  ==============  ==============
Path                                    comb            back to back
======================================  ==============  ==============
SRAM read data to its capture register  486 to 562 ps   510 to 556 ps
capture register onward to the loop     464 to 526 ps   294 to 485 ps
write-back to the SRAM pins             634 to 693 ps   629 to 660 ps
======================================  ==============  ==============

Before the trial routes, the column report (``make wide-bank-columns``, runs bank-columns-wide-comb-1 and bank-columns-wide-back-to-back-1) gave 316 row pieces of 16.47 um in each comb column (18.58 um at the east edge), and 14.15 to 14.20 um at the back to back edges and 41.36 um in its shared columns, at 54% to 59% density. Banks 0 to 4 of the comb kept 66% to 100% of their registers in their own columns and bank 5 1.3%, its registers standing in bank 4's column behind its own macro. Back to back kept banks 1 to 4 in their columns but bank 0 at 40.1% and bank 5 at 56.7%.

Back to back placed with more slack and far fewer endpoints near the limit, but after the tree its global route left one gcell edge over capacity and the comb's none, and the comb routed with 19.9 ps more setup slack and 145 fewer hold buffers after the tree. The comb is therefore the derivative's floorplan, and its stray bank is held by the bank regions. The final layout's map, with every bank in its column:

.. image:: cc_engine_wide_final_congestion.png
   :width: 100%

Placement of run wide-7: column feet 51.2 to 68.7% mean and 78.4 to 91.7% at most, band 56.8 / 94.3%, worst gcell 97.1%, none over 100%.

The final layout
----------------

.. image:: cc_engine_wide_routed.png
   :width: 100%

The column report on the final placement gives every bank's 196 um2 of registers inside its own column, at 58.4% to 59.6% column density and 57.4% in the band (run wide-7). The unit picture and its table against the plan are in the plan's section Derivative with one wide SRAM a bank.

Sign-off run wide-signoff-2 read the layout of run wide-7 and wrote the derivative's row of ``runs/signoff.csv`` (``runs/signoff_excerpts/wide-signoff-2_summary.txt``):

::

  PASS  frozen       5 of 5 items passed
        note: outline: frozen.except allows 1 changes
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  figures: synth_cells=43237 die_area_um2=25992 cell_area_um2=8125.3 power_mw=77.238 setup_slack_ns=0.054542 hold_slack_ns=0.006519
  SIGNOFF PASS cc_engine_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the final layout (``make wide-final-checks``): the floorplan check (43 passed, utilization 50.9% in the band of 48.5% to 51.5%, chains of 713 and 714 flops), the spares (60 groups, 13.14 um at most and 12.47 um over the register block), SLVT (8.1%), the scan shift of all 16 chains, unknown outputs after reset, and the clock report. The clock report gives a least SRAM lead at FF of 72.1 ps (bank 4) on the extracted wires with no hold buffer on an SRAM input, port registers within 6.3 ps of the mean arrival at FF, and a phase window of 55.0 ps of lead and 40.6 ps of lag at FF.

Power
-----

Sign-off's power figures at the workload, beside the base's (run release-1.3-base). Both levels run the base's workload test, 4,308 cycles of ``clk``:

==========================  ==================  ==================  ==========
Figure                      base                derivative          change
==========================  ==================  ==================  ==========
total power                 94.65 mW            77.24 mW            -17.41 mW
SRAMs                       72.01 mW            54.06 mW            -17.95 mW
clock network               5.19 mW             5.40 mW             +0.21 mW
registers                   13.01 mW            13.10 mW            +0.09 mW
combinational               4.44 mW             4.68 mW             +0.24 mW
leakage (in the above)      1.66 mW             0.89 mW             -0.77 mW
workload time               4,058.7 ns          4,058.7 ns          0
energy                      384.2 nJ            313.5 nJ            -18.4%
static IR drop, worst rail  1.12%               1.01%
==========================  ==================  ==================  ==========

(runs release-1.3-base and wide-signoff-2)

The configuration charges each fakeram_256x128 6 mW and each fakeram_256x64 3 mW, 36 mW for either level's SRAMs. On top of that the kit's Liberty gives every fakeram the same clock energy an edge and a similar leakage whatever its width, about 3.0 mW a macro at the workload, so twelve macros draw about 36 mW from their views and six about 18 mW. That model accounts for the whole SRAM difference (about 18 mW), and the derivative is not claimed to draw less power in silicon. The logic draws 0.54 mW more, within the difference of two layouts.

Worst paths at release 1.5
--------------------------

In the release 1.5 build, which rebuilt the layout of run wide-7 byte for byte, sign-off named these worst paths (``runs/signoff_excerpts/release-1.5-wide_timing.txt``, the level's second sign-off run there):

* setup at SS, +54.5 ps: ``u_datapath.u_target.host_recip_c3[1]`` to ``u_datapath.u_target.host_gain_c4[10]``, the target unit's gain product from the host reciprocal, limited by that multiply's stage of one cycle;
* hold at FF, +6.5 ps: ``scan_in[14]`` to the scan input of ``u_datapath.u_target.range_product_c6[35]``, an input port path with no logic between, limited by the input delay of 0 against the built tree and the flow's 10 ps hold margin, less what sign-off's extraction reads below the flow's.
