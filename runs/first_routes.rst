First routed layouts
====================

The first layouts were taken from placement to GDS with ``make finish``:
the clock tree stage, global and detailed routing on M2 to M7 with fill
cells, the final report with extraction, and the GDS. Each full pass took
about four minutes on 8 threads (clock tree 1.5 minutes, global route with
its repair 15 s, detailed route 10 to 16 s, final report 10 to 16 s, GDS
20 s). The scripts of these stages were not yet committed; each run started
from the commit named in the table of runs.

Outline of 246 by 123 um (runs route-1 and route-2)
---------------------------------------------------

The first layout routed without overflow and with no violation left by the
router, and met setup and hold at both corners on the flow's own extraction.
Its cells, fill, decap and taps aside, took 8,097.9 um2, which is 40.5% of
the core less the SRAMs. The placed design of the same outline had read
44.8% in the floorplan trial, so the area fell in the repairs after
placement rather than growing by the 8 to 24% that the outline had assumed.

The first whole sign-off (signoff-1) stopped in its netlist checks:

::

  ERROR: Cannot add cell `\scan_lockup_15_0' because a signal with the same
  name was already created

The scan stitch named the lockup latch and its output net alike, which the
netlist reader refuses. The net is now ``scan_lockup_15_0_q``. The layout of
route-2 is otherwise identical to route-1, and signoff-2 ran on it in 30
minutes. Every layout, timing and electrical check passed, and only two
checks failed, neither of them in the layout:

::

  FAIL  structure    5 of 7 items passed
          fail constant_output: 2 constant outputs not listed under [[allow]] ...: axi_bresp[0], axi_rresp[0]
          fail unread_input: 40 unread inputs not listed under [[allow]] ...: ack_desc[163], ...
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for cc_engine: run once with --record, and commit it
  figures: ... setup_slack_ns=0.035872 hold_slack_ns=0.00286 ...
  SIGNOFF FAIL cc_engine (not signed off): 27 passed; failed: structure, record

The outline was then reduced to 228 by 114 um from the measured cell area
(commit fe71954), and the configuration lists the unread inputs and the
constant response bits (commit 098eef9).

Outline of 228 by 114 um (run route-4)
--------------------------------------

On the smaller outline the clock tree stage first stopped (route-3): no tap
clocked bank 5's SRAM B 55 ps ahead of its input registers at the fast
corner on estimated wires (54.4 ps at best). On route-1 the extracted lead
at the fast corner had come out 10 to 13 ps above its estimate, so the stage
now asks for the plan's 50 ps and keeps the earliest tap with a warning
where none reaches it.

Global routing of route-4 ended with 3 gcell edges over capacity (one on M2,
two on M6), which detailed routing resolved with no violation left. The
layout reads 50.6% utilization.

===============================  ===========  ===========  ===========
Figure                           route-2      route-4      signoff-2
                                 (flow)       (flow)       (route-2)
===============================  ===========  ===========  ===========
outline, um                      246 x 123    228 x 114    246 x 123
cells, fill, decap, taps aside   49,122       48,973       49,122
cell area, um2                   8,097.9      8,085.7      8,097.9
utilization                      40.5%        50.6%
SLVT share of cells              8.5%         8.8%
global route overflow            0            3
router violations                0            0            0
setup WNS, slow corner, ps       +28.7        +27.8        +35.9
setup TNS, ps                    0            0            0
hold WNS, slow corner, ps        +13.9        +11.7        +11.7
hold WNS, fast corner, ps        +2.1         +1.6         +2.9
clock skew, ps                                             14.2
port skew, ps                                              6.2
clock slew at registers, ps                                30.6
IR drop, VDD                                               1.11%
power, typical corner, mW                                  94.7
===============================  ===========  ===========  ===========

The flow's extraction and the sign-off's agree within 7 ps on setup and
1 ps on hold at the fast corner. Utilization is not a sign-off figure: the
sign-off's own ``utilisation_pct`` counts taps and SRAMs over the rows' area
and read 93.5% on route-2.
