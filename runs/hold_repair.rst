Hold buffers after the clock tree and at global route
=====================================================

The signed-off base layout (signoff-6) held 48,978 cells. Its hold repairs
added 1,810 buffers after the clock tree (9 in the setup pass, 1,801 in the
hold pass) and 1,266 at global route, and the ECO added 6. Of these, 1,312
after the tree and 945 at global route sit on shift paths, from a scan
flop's QN to the SI of its neighbour in the chain. The figures were read
from that layout's databases, with every buffer traced back from each SI pin
to the flop, latch or port that feeds it.

Shift paths
-----------

The chains were stitched by location after global placement, in bands of
eight rows, before the tree existed. The tree builder clusters the flops by
location as well, but the bands cut across its clusters, so only 5,954 of
the 11,318 shift paths joined two flops on one leaf net. A shift path has no
logic, and at the fast corner its clock-to-QN delay of about 25 to 30 ps
must cover 8 ps of uncertainty, the SI hold time of about 7 ps and whatever
the two clock paths differ by. Where the two flops hang on branches that
part near the root, the 5% derate on the unshared part of the tree costs
more than the rest. The worst shift path of the base, read on its clock-tree
database with the hold buffers of the shift paths taken out, launches from
one branch below the root and captures on the other:

::

  148.2 ^ g_bank[2].u_bank.g_entry[1].word[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  177.8 v g_bank[2].u_bank.g_entry[1].word[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  177.8 v g_bank[0].u_bank.g_entry[0].word[49]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  179.0 ^ g_bank[0].u_bank.g_entry[0].word[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0  187.0   clock uncertainty
   -9.0  178.0   clock reconvergence pessimism
    7.0  185.1   library hold time
   -7.2   slack (VIOLATED)

The mean clock arrivals of the two flops differ by 6.5 ps, and the derate on
the unshared branches takes another 15.3 ps, which the 29.6 ps of
clock-to-QN cannot cover. Two flops on one leaf net share the tree down to
the leaf buffer, and the reconvergence credit takes back almost all the
derate. Such a path keeps about 10 to 15 ps of hold slack at the fast
corner, depending on the flop's threshold, which is above the 5 ps margin.

The chains are now stitched again after the clock tree is built, before the
repair that follows it (flow/scan_reorder.tcl, sourced by the clock tree
hook). The flops are taken depth first down each clock tree, one net at a
time, so that the flops of a leaf net follow each other. At each net the
branches start from the one clocked latest and go on to the nearest, so a
chain leaves a leaf net for a close one of the same branch. Within a leaf
net, where the arrivals differ by the leaf wire alone, the flops are put in
a short path. The list, ``clk`` first and ``axi_clk`` after, is cut into 16
chains of equal length, with a lockup latch where a chain passes from one
clock to the other, as at placement. The ports, the buffers that placement
put on them, and the chain lengths of 708 or 709 flops stay as they were.
The order is written to ``4_scan_chains.txt`` in the reports of the clock
tree stage, for ATPG and for the scan shift check, which is the hand-off
that Post-placement scan chain reordering, section 4, describes.

::

  [INFO FLW-0943] 11335 flops in 16 chains, 1 lockup latches, 10860 of 11319 shift paths within one leaf net
  [INFO FLW-0944] scan wire between neighbours 22856 um, 16342 um as stitched; 21 buffers left without loads removed
  [INFO RSZ-0046] Found 275 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 492 hold buffers.

Before the hold repair after the tree, 275 endpoints were under the 5 ps
margin at either corner, against 1,007 in the base. Of the 495 buffers that
the repair then inserted, 342 sit on the ACK descriptor registers behind the
input ports (``u_intake`` ``skid`` and ``desc``), 4 on shift paths and 4 on
the paths from the ``scan_in`` ports to the first flops of the chains. The
scan wire between neighbours, measured flop to flop on the placement, grew
from 16.3 mm to 22.9 mm, because a chain jumps between leaf clusters where
the bands ran straight. Global route grew by 8 mm (1.9%) and detailed route
by 5.8 mm (1.8%).

Repair at global route
----------------------

The stock repair on global-route wires found 77 endpoints under the margin
and inserted 1,266 buffers, the same over-padding that the ECO record shows
for the stock repair on the routed design. The flow now sets
``SKIP_INCREMENTAL_REPAIR`` and repairs in its own global-route hook
(flow/groute_repair.tcl): slew and load, setup only where it fails, and one
BUFx2 in front of each hold endpoint under the margin, round by round, with
the procedures that the ECO uses (flow/hold_repair.tcl). The nets touched
are routed again incrementally and the route guides written again.

::

  before the repair, global-route wires
    min fast: worst -1.26, endpoints under 5 ps: 34
  hold buffers: 34, endpoints still under the margin: 0

Results (runs hold-1 and hold-2)
--------------------------------

Run hold-1 rebuilt the base with both changes from synthesis to the ECO
(``make eco``). Synthesis and placement came out identical to the base's,
byte for byte. Run hold-2 is the sign-off command's slack and electrical
checks on the layout of hold-1 (``--only slack,electrical``); the whole
sign-off was not run.

==============================================  ================  ================
Figure                                          base (signoff-6)  hold-1
==============================================  ================  ================
shift paths on one leaf net                     5,954 of 11,318   10,860 of 11,318
endpoints that the repair after the tree found  1,007             275
hold buffers after the tree                     1,810             495
  of these, on shift paths                      1,312             4
hold buffers at global route                    1,266             34
  of these, on shift paths                      945               0
hold buffers in the ECO                         6                 18
cells in the final layout                       48,978            46,541
cell area, um2                                  8,086.0           7,891.2
utilization (check_floorplan)                   50.6%             49.4%
SLVT share                                      8.8%              10.1%
setup WNS, slow corner, flow extraction, ps     +27.8             +27.5
hold WNS, fast corner, flow extraction, ps      +5.0              +5.2
setup WNS, slow corner, sign-off, ps            +32.1             +35.0 (hold-2)
hold WNS at SS, TT and FF, sign-off, ps         +16.2, +9.4,      +14.6, +8.1,
                                                +4.2 (signoff-5)  +3.3 (hold-2)
global-route edges over adjusted capacity       3                 4
router violations after the ECO                 0                 0
global route wirelength, um                     424,892           432,999
==============================================  ================  ================

On routed wires the ECO found 28 endpoints under the margin at the fast
corner, the worst at +0.6 ps, where the base had 13. Most of its 18 buffers
went to the registers behind the ACK and AXI input ports, and 2 to the paths
from the ``scan_in`` ports. The SLVT share grew because the setup repair
after the tree swapped other cells than in the base, and it stays far under
the 28% limit.

Hold at the fast corner is 0.9 ps lower at sign-off than in the base, and
still met. The worst path runs from the AXI input ``axi_awaddr[8]`` into
``u_axi_slave.write_address[8]``, a port path of the same kind as the base's
worst, and the ten worst hold paths at FF are all port paths, none of them a
shift path. The worst hold slack at FF reads 1.9 ps higher in the flow's
extraction than at sign-off, where the base read 0.8 ps higher, so the
repairs' margin of 5 ps leaves less in hand at sign-off than before. Both
electrical and slack checks passed (hold-2), and the other sign-off checks
were not run on this layout.

The project's own checks passed on hold-1 (``make final-checks``): the
floorplan and scan targets, the threshold-voltage mix, the scan shift
through all 16 chains with the netlist's chains compared element by element
with ``4_scan_chains.txt``, the four-state check of the control outputs and
the clock report.

A second ``make eco`` from the committed scripts rebuilt the layout from the
clock tree on, and its final DEF, netlist and scan order file are identical
to those of hold-1.

Equivalence of the restitched layout (signoff-7, hold-3)
--------------------------------------------------------

The first whole sign-off of the layout of hold-1 (run signoff-7, at the
merge of this work) failed equivalence. Every other check that finished
before it was stopped had passed.

::

  FAIL  equiv        5 of 6 items passed, 611 s
        fail registers: 13 of 11335 registers' next states differ from the synthesised netlist:
        u_datapath.u_target.host_gain_c4[0], ... and 8 more

The 13 registers (``host_gain_c4[11:0]`` and ``u_regs.clk_read_data[6]``)
share one input, bit 6 of ``DECREASE_GAIN``. In the placed netlist that
register's output fed a repair buffer (``rebuffer1619``) whose output drove
13 gates of the gain products and the register read multiplexer, and also,
through further buffers, the ``scan_out[3]`` port of the stitch at
placement. The restitch took the last cell on the way back from each
``scan_out`` port whose input a flop drives as the chain's tail and moved
its input to the new last flop of the chain. For chain 3 that cell was the
shared buffer, so the 13 gates were moved to a rate FIFO flop. The scan
shift check passed, since the shift paths were right, and the restitch's
own counts were right too. Only a comparison with the synthesized netlist
showed it.

The restitch now stops the walk from a ``scan_out`` port at the first net
that feeds anything else, so a tail drives nothing but the path to its
port. It also proves its own edits before the repair runs: every pin other
than the scan inputs and outputs, the tails' inputs and the lockup latches
must sit on the net it had, and each tail must reach only its
``scan_out``. With the old tail rule restored, the second proof stops the
clock tree stage:

::

  [ERROR FLW-0947] the tail of chain 3 feeds 14 pins on net1619, not only scan_out[3]

Run hold-3 rebuilt the base from the clock tree with the corrected
restitch. The chains and their order are those of hold-1, and the repairs
after the tree, at global route and in the ECO inserted 504, 37 and 16 hold
buffers. Utilization is 49.4%, as in hold-1. Its whole sign-off is run
signoff-8.

Not checked
-----------

The order file was read only by the
project's scan shift check, since no ATPG tool runs in this flow, and the
routed DEF carries no SCANCHAINS section.
