Speed grade at 1.125 GHz
========================

The speed grade ``cc_engine_fast`` is the base revision's RTL laid out again at 888.9 ps for ``clk`` and 1,777.8 ps for ``axi_clk``, in the base's outline, pins, floorplan, spare plan, padding and routing adjustments (the plan, section Speed grade at 1.125 GHz). It closed on its own synthesis and the base's flow, with three runs of the layout. The first missed sign-off on one clock pin's slew, the second passed with a hold margin of +0.3 ps at one input, and the third, with the hold repair margin raised, is the grade's layout. All runs are at 8 threads.

Runs
----

Setup is the worst slack at SS, hold the worst at FF. Placement figures are the flow's estimates, and failing endpoints are counted at placement. Final figures are sign-off's. Delay cells are those at the launching registers of the crossing paths. The SLVT share is that of ``scripts/check_vt`` on the final DEF for fast-3 and the flow's own count, which gives the same figure there, for fast-1 and fast-2. Hold buffers are counted after the tree, at global route and in the ECO.

==================  ==================  ==================  ==================  ==================
Figure              fast-base-place     fast-1              fast-2              fast-3
==================  ==================  ==================  ==================  ==================
what changed        the base's layout   the grade's own     stitch's lockup     hold repaired to
                    of spares-1 timed   synthesis and       latch at its        10 ps
                    at 888.9 ps         layout              launching flop
setup at placement  -38.4 ps            +21.7 ps            +21.3 ps            +21.3 ps
placement TNS       -1,120.5 ps         0                   0                   0
failing endpoints   109: 38 multiplier  0                   0                   0
                    halves, 38 excess
                    products, 9
                    reciprocal, 24
                    other
final setup         .                   +21.9 ps            +36.5 ps            +35.1 ps
final hold          .                   +4.9 ps             +0.3 ps             +5.9 ps
sign-off            .                   FAIL (clocks)       PASS                PASS
SLVT share          7.9% (spares-1)     10.1%               10.5%               10.4%
cell area           7,990.8 um2         8,079.2 um2         8,093.6 um2         8,106.7 um2
utilization         50.0%               50.6%               50.7%               50.8%
hold buffers        502 + 39 + 16       767 + 35 + 20       517 + 37 + 7        602 + 138 + 22
delay cells         125                 103                 102                 102
power               94.7 mW             100.4 mW            100.7 mW            100.8 mW
==================  ==================  ==================  ==================  ==================

The base's own figures in the first column are those of its layout (run spares-1) and sign-off (run signoff-9) at 941.2 ps. No layout of the grade had a failing endpoint at placement or after the ECO, or a gcell edge over capacity after the tree. Run fast-signoff-1 also failed ``record``, since the grade had no row of figures yet.

Paths at placement (fast-base-place, fast-1)
--------------------------------------------

The base's placed layout, timed under the grade's flow constraints with placement parasitics (``make path-classes CLASS_SDC=constraints/fast/flow.sdc``), fails 109 ``clk`` endpoints: the target unit's gain products (``host_gain_c4``, worst -38.4 ps), the update loops' and the pacing's multiplier halves and their sums (-27.1 ps), the reciprocals (-17.0 ps) and the delay split's fabric delay (-8.8 ps). No SRAM path, forwarding select, port or crossing path is within 52.3 ps. The plan's section Speed grade at 1.125 GHz gives the table by class and the levers, which were written from it before the layout went past placement.

The first lever, the SLVT budget on the failing cones, was spent by synthesis at the grade's period. Synthesis took 6.5% of its cells in SLVT against the base's 5.5%, for 0.16% more area (14,939 against 14,915 um2), and its placed layout met every endpoint (run fast-1, worst +21.7 ps, within the 44 ps that the plan allows placement to miss by). On the final layouts the fan-in cones of the 109 endpoints (``CLASS_CONES``) hold 13,151 cells with 15.9% SLVT in the base (spares-1) and 13,213 cells with 19.9% SLVT in the grade (fast-3), so the grade spends 545 more SLVT cells on those cones and 1,353 more in all (10.4% of cells against 7.9%). Sizing and the placement of the loop's stages were not needed, and no RTL retiming was made.

fast-1: a lockup latch's clock slew
-----------------------------------

The first layout met timing in the flow (+15.7 ps setup, +5.1 ps hold after the ECO) and in sign-off (run fast-signoff-1, +21.9 ps and +4.9 ps), but sign-off's clock check failed on one pin:

::

  FAIL  clocks       14 of 16 items passed, 1234 s
          fail slew/func/TT: 87.004 ps (at most 60), scan_lockup_15_0/CLK; 1 of 11396 pins over

Chain 15 passes from a bank 5 flop at (203.7, 61.3) um, clocked by a gated leaf of ``clk``, to the ``axi_clk`` flops in the middle of the block. The stitch put its lockup latch at the capturing flop, (93.0, 46.2) um, while the latch takes the launching flop's clock, so the latch hung at the end of a 110 um branch of that leaf. In the base the same crossing spans 55 um and its latch's slew was within the limit. The grade's stitch now places each lockup latch at its launching flop (``SCAN_LOCKUP_AT_LAUNCH`` in ``flow/fast.mk``), so that the clock tree is built with the latch there. The restitch after the tree replaces that latch, whatever the setting, by one beside the capturing flop on the launching flop's leaf net, so in the final layout the long wire is again on the latch's clock: in fast-3, rebuilt byte for byte in the release 1.5.1 build, the latch stands 1.0 um from its capturing flop and 112.7 um from its launching flop (runs/lockup_latches.txt), and sign-off's clock slew check, which guards its clock pin, passed from run fast-signoff-2 on.

The views of fast-1 also showed that the timing repair had rebuffered four scan nets with CKINVDCx20 clock inverters, at which both chain tracers stopped. They now follow CKINV cells as inverters, and the views traced all 16 chains and flushed them.

fast-2: scan_en at the crossing repair, and thin hold
-----------------------------------------------------

With the latch moved, the crossing hold repair after the tree stopped on ``scan_en``: an input timed against ``clk`` that reaches the ``axi_clk`` flops fell under the 10 ps margin, and the repair, which puts delay cells at a launching register, had no register to take. Ports are now left to the general hold repair. The layout then passed sign-off (run fast-signoff-2, 29 checks), with setup +36.5 ps at SS and every own check passing, but its worst hold was +0.3 ps at FF on ``scan_in[13]`` into its chain's first flop:

::

  slack  min  hold  0.000319  g_bank[1].u_bank.g_entry[1].word[37]$_DFF_P_/SI  scan_in[13]

The flow's own extraction read that path at +5.1 ps after the ECO. Sign-off reads input-port hold below the flow in every level (base +3.4 against +5.2 ps, drop +1.7 against +5.1 ps), so the grade repairs hold to 10 ps instead of 5 in every stage (``HOLD_SLACK_MARGIN`` in ``flow/fast.mk``).

fast-3: the grade's layout
--------------------------

Run fast-3 is fast-2 with hold repaired to 10 ps after the tree, at global route and in the ECO. Placement is unchanged. The tree's repair added 602 hold buffers where fast-2 had 517, the global route's 138 against 37, and the ECO 22, for 13.1 um2 more cell area. The flow's figures after the ECO were +31.0 ps of setup at SS and +10.0 ps of hold at FF. The whole sign-off (run fast-signoff-3) passed, with ``--record`` writing the grade's figures to ``runs/signoff.csv``:

::

  PASS  frozen       4 of 4 items passed, 306 s
  PASS  slack        36 of 36 items passed, 414 s
  PASS  clocks       16 of 16 items passed, 1124 s
  PASS  power        4 of 4 items passed, 1364 s
  PASS  ir           2 of 2 items passed, 1586 s
  PASS  mutants      2 of 2 items passed, 1676 s
  figures: ... cell_area_um2=8106.7 ... power_mw=100.75 period_ns=0.88889 setup_slack_ns=0.035124 hold_slack_ns=0.005948 ...
  SIGNOFF PASS cc_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline) show 0 changes against the base's final layout, so the grade takes the base's slot. The worst hold is still ``scan_in[13]`` into its first flop, now +5.9 ps at FF, and the worst setup +35.1 ps at SS on ``u_host_update.step_c8[22]``, the sum of a loop multiply's halves. Within 52.3 ps of failing at SS on the final layout (``make fast-path-classes`` on the extracted final database) lie six multiplier-half endpoints and three of the excess products, and nothing else.

Every own check passed on the final layout: floorplan and utilization 50.8% in the band 48.5% to 51.5% (36 items), spare cells (worst 15.9 um, 12.2 um in the dense region), SLVT 10.4%, scan shift through 16 chains of 712 or 713 flops against the order traced on the final database, unknown outputs, and the clock report. The global route after the tree had no gcell edge over capacity, and detailed routing left no violation.

===============================================  ===========================
Clock report, fast-3                             figure
===============================================  ===========================
phase window at FF, lead / lag of ``axi_clk``    41.5 / 60.6 ps
phase window at SS, lead / lag                   77.3 / 129.8 ps
crossing setup at SS, ``axi_clk`` to ``clk``     +142.7 ps
crossing setup at SS, ``clk`` to ``axi_clk``     +318.9 ps
SRAM clock lead at FF, worst SRAM                52.8 ps
port register skew at FF, ``clk`` / ``axi_clk``  4.4 / 0.9 ps from the mean
===============================================  ===========================

The crossing paths kept the release 1.1 rule: 102 delay cells at the launching registers, against 125 in the base, placed by the same 10 ps margin. The hand-off views of fast-3 (run views-6) traced and flushed all 16 chains, and their Liberty sessions, one a corner, gave the crossing slacks with ideal clocks (``axi_clk`` to ``clk`` setup +145.5 ps at SS, hold +12.8 ps at FF).

.. image:: cc_engine_fast_routed.png
   :width: 800

Power and IR drop
-----------------

Each SRAM is charged 3.18 mW in the grade and 3 mW in the base, on top of the power of its Liberty view. Both are measured on the same workload, the sign-off bench's workload test, which each level runs at its own periods.

===========================  ==================  ======================  =============
Figure                       base (signoff-9)    grade (fast-signoff-3)  change
===========================  ==================  ======================  =============
total power                  94.7 mW             100.8 mW                +6.4%
SRAMs                        72.0 mW             76.3 mW                 +5.9%
clock network                5.19 mW             5.81 mW                 +12.0%
registers                    13.0 mW             13.8 mW                 +6.0%
combinational                4.44 mW             4.88 mW                 +9.8%
leakage                      1.66 mW             1.69 mW                 +1.8%
workload time                4,058.7 ns          3,826.1 ns              -5.7%
energy of the workload       384.2 nJ            385.5 nJ                +0.3%
static IR drop, worst rail   1.12% (7.84 mV)     1.19% (8.30 mV)         +0.07 points
===========================  ==================  ======================  =============

The grade draws 6.4% more power for the same work in 5.7% less time, so the energy of the workload is within 0.3% of the base's. The SRAMs carry the 6% of the clock in their charge, the clock network 12% with its larger tree buffers, and leakage barely moves, since the 1,353 more SLVT cells are small. Both worst IR points lie at SRAMs (bank 3's second SRAM on VDD, 8.3 mV, and bank 0's first on VSS, 7.4 mV), and the grade's drop stays within the 2% limit with each SRAM charged 3.18 mW on top of its view's power.

Not run
-------

No RTL retiming was tried, and neither sizing beyond the flow's own repairs nor placement of the loop's stages, because no endpoint failed after the first lever. The gap between the flow's extraction and sign-off's on input-port hold (4.8 ps on ``scan_in[13]`` in fast-2) was met with margin and not traced net by net. The grade's function checks are the base's, on the same RTL files: sign-off's bench, coverage, mutants, gate-level simulation and power ran the locked bench at the grade's periods from its own design file, and passed.

Worst paths at release 1.5
--------------------------

In the release 1.5 build, which rebuilt the layout of run fast-3 byte for byte, sign-off named these worst paths (``runs/signoff_excerpts/release-1.5-fast_timing.txt``):

* setup at SS, +35.1 ps: from the port ``rate_ready`` to ``u_out_fifo.count[4]``, the output FIFO's count, limited by the port budget of 376 ps, which leaves the block 52.3 ps less of this path than at the base's period; the record above names ``u_host_update.step_c8[22]``, the sum of a loop multiply's halves, at +35.1 ps, and sign-off's item names one path of the worst slack, which in this build was the port path;
* hold at FF, +5.9 ps: ``scan_in[13]`` to the scan input of ``g_bank[1].u_bank.g_entry[1].word[37]``, an input port path with no logic between, limited by the input delay of 0 against the built tree and the flow's 10 ps hold margin, less what sign-off's extraction reads below the flow's.
