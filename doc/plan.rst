cc_engine plan
==============

cc_engine is the delay-based congestion window engine of one 800G NIC port. It takes one ACK descriptor a cycle from the transport engine, reads the flow's state from a bank of SRAMs, computes new fabric and host windows, writes the state back and sends a 64-bit rate update to the transmit scheduler. The block is built flat in ASAP7 at 1.0625 GHz with twelve fakeram_256x64 macros, six banks of two. This plan is the specification of the base revision. Ports, registers, ordering and resets are given in the cc_engine interface document.

Function
--------

Every ACK with a handle in range becomes one operation. An operation reads the flow's two state words, passes through the update loop, writes both words back and leaves one rate update. A flow command from the register block becomes an operation of the same kind, merged into the ACK stream by the intake, so that every forwarding path carries it and operations on one flow take effect in issue order.

The flow handle selects the bank and the row:

* bank = handle mod NUM_BANKS
* row = handle div NUM_BANKS

Handles of 256 x NUM_BANKS and more are out of range.

Flow state
~~~~~~~~~~

=====  =========  ============================================
Word   Bits       Field
=====  =========  ============================================
A      [23:0]     fabric window, Q12.12 packets
A      [47:24]    host window, Q12.12 packets
A      [55:48]    hop count of the last ACK
A      [63:56]    last-decrease time [31:24]
B      [23:0]     last-decrease time [23:0]
B      [47:24]    last RTT, ns, saturated at 2^24 - 1
B      [63:48]    pacing delay of the last update
=====  =========  ============================================

Word A sits in the bank's first SRAM and word B in its second, in the same row. Both are read in one cycle and written in one cycle. The last-decrease time is kept at its full 32 bits, so the once-per-RTT rule compares two unsaturated 32-bit times.

Arithmetic
----------

All values are unsigned integers unless marked. ``>>`` truncates. ``sat24(x)`` is ``min(x, 2^24 - 1)``. Every figure below is exact, and the RTL and the reference model compute the same bits.

Reciprocal
~~~~~~~~~~

The reciprocal unit serves the loop, the delay terms and pacing. For an integer ``x >= 1`` of up to 32 bits:

* ``p`` is the position of the leading one of ``x`` (``x`` in ``[2^p, 2^(p+1))``).
* ``i`` is the seven bits that follow the leading one: ``(x >> (p - 7)) & 127`` when ``p >= 7``, else ``(x << (7 - p)) & 127``.
* ``R = RT[i]``, where ``RT[i] = ((2^21 div (257 + 2i)) + 1) >> 1`` in integer arithmetic, which is ``2^20 / (257 + 2i)`` rounded to the nearest integer. RT runs from 4080 (i = 0) down to 2052 (i = 127) and fits 12 bits.

Then ``1/x`` is taken as ``R x 2^-(12 + p)``. The table is the reciprocal at the middle of each of 128 intervals, so the relative error is at most 0.4%. ``rc(x)`` below names the pair ``(R, p)``. ``rc(0)`` is defined as ``rc(1)``.

Delay split
~~~~~~~~~~~

With the descriptor's four timestamps, all differences modulo 2^32:

* ``rtt32 = local_receive - sent``
* ``host32 = remote_send - remote_receive``
* ``fabric32 = rtt32 - host32`` when ``host32 <= rtt32``, else 0
* ``rtt = sat24(rtt32)``, ``host = sat24(host32)``, ``fabric = sat24(fabric32)``

Per-ACK terms
~~~~~~~~~~~~~

These need no flow state. They are computed in cycles 1 to 5, beside the SRAM read and the forwarding select: the target in cycle 1, the reciprocals of the delays in cycle 2, ``g`` in cycle 3, and ``P``, ``Q``, ``A`` and ``I`` in two registered halves in cycles 4 and 5. The loop takes ``I`` in cycle 6 and meets ``Q`` and ``A`` with the window's reciprocal in cycles 6 to 8. The parameters are those in force when the operation is issued.

For the fabric window: ``d = fabric``, ``t0 = sat24(FABRIC_BASE + HOP_STEP x hops)``, ``range = TARGET_RANGE``, ``alpha = TARGET_ALPHA``.
For the host window: ``d = host``, ``t0 = HOST_TARGET``, ``range = 0``, ``alpha = 0``.

For each window:

* ``(Rd, pd) = rc(d)``
* ``g = (DECREASE_GAIN x Rd) >> 12`` (at most 12 bits)
* ``excess0 = d - t0`` when ``d > t0``, else 0
* ``P = g x excess0`` (36 bits)
* ``Q = g x range`` (36 bits)
* ``A = g x alpha`` (36 bits)

and, shared by both windows, ``I = INCREASE_STEP x packets_acked`` (32 bits, Q20.12 packets).

Loop
~~~~

For each window ``W`` (at least 1 unless ``WINDOW_MAX`` is 0, and ``rc(0)`` is ``rc(1)``):

* ``(Rw, pw) = rc(W)``. ``1/W`` in packets is ``Rw x 2^-pw``.
* ``term = min(range, (alpha x Rw) >> pw)``, the window term of the target in ns.
* ``above = (d > t0) and (d - t0 > term)``.
* ``cut = min(Q, (A x Rw) >> pw)``.
* ``f = min(DECREASE_CAP, (P - cut) >> pd)`` when ``above`` and ``P > cut``, else 0 when ``above``. ``f`` is the decrease factor, Q0.12.
* ``(Rc, pc) = rc(max(W, 4096))``. The increase is ``up = sat24((I x Rc) >> pc)``, which is ``I`` over the larger of ``W`` and 1.0.
* ``down(W, f) = (W x (4096 - f)) >> 12``.

Host: ``term = 0`` and ``cut = 0``, so ``above = host > HOST_TARGET`` and ``f = min(DECREASE_CAP, P >> pd)``.

The once-per-RTT rule uses one last-decrease time for both windows:

* ``elapsed = local_receive - last_decrease`` (mod 2^32)
* For an ACK, ``allowed = elapsed >= rtt32``. For a NACK, ``allowed = elapsed >= last_rtt``.

New windows:

* NACK: ``W' = down(W, DECREASE_CAP)`` when ``allowed``, else ``W``.
* ACK, ``above``: ``W' = down(W, f)`` when ``allowed``, else ``W``.
* ACK, not ``above``: ``W' = sat24(W + up)``.
* Then ``W' = min(max(W', WINDOW_MIN, 1), WINDOW_MAX)``.

A decrease is applied when ``allowed`` holds and the operation is a NACK or either window is ``above``. The last-decrease time then becomes ``local_receive``. The last RTT becomes ``rtt`` for an ACK and is kept for a NACK. The hop count becomes the descriptor's.

An increase divides by the larger of the window and 1.0 so that a paced flow below one packet gains ``INCREASE_STEP x packets_acked``, not hundreds of packets. A flow initialization sets the last-decrease time to 0, so its first decrease can be refused only while the local clock is within one RTT of 0, modulo 2^32. The same wrap can refuse one decrease when a flow goes 2^32 ns (4.3 s) without a decrease.

Pacing
~~~~~~

``Ws = min(W'fabric, W'host)`` is sent. When ``Ws < 4096`` the flow is paced:

* ``(Rs, ps) = rc(Ws)``, ``r = rtt`` for an ACK and ``last_rtt`` for a NACK.
* ``D = (r x Rs) >> ps``, the delay in ns (at most 36 bits).
* When ``D < 2048``: exponent 0, mantissa ``D``. Otherwise exponent ``e = floor(log2 D) - 10`` and mantissa ``D >> e``.

A flow read changes no field and computes the pacing delay as a NACK would, from the stored windows and last RTT. That gives exactly the stored value, because every update stores the delay of its own window sent and RTT. The pacing field is therefore never taken from the forwarding path.

The largest delay, 2^24 ns of RTT over a window of 1/4096, is below 2^36 ns, so the exponent stays at or below 25 and the format never saturates. The format is the pacing field of the rate update and of state word B. When ``Ws >= 4096`` the delay is 0.

Units and pipeline
------------------

==================  ======================================================================================
Unit                Function
==================  ======================================================================================
cc_engine           top level
cc_intake           skid buffer, flow command merge, hold rules, bank decode, parameter snapshot
cc_delay            delay split
cc_target           per-ACK terms of the target and the decrease
cc_bank             two SRAMs, read capture, write-back queue of 2 with forwarding (one per bank)
cc_sram             wrapper of fakeram_256x64; chip enable low during scan shift
cc_forward          forwarding select against the loop output and the central forwarding buffer
cc_datapath         per-ACK terms, loop and pacing as one fixed-latency pipeline from cycle 1 to cycle 18
cc_update           the update loop for one window, instantiated for fabric and host
cc_recip            leading-one detection and reciprocal table
cc_pacing           window sent and pacing delay
cc_out_fifo         24-entry rate update FIFO
cc_axi_slave        AXI4-Lite slave, axi_clk domain
cc_regs             parameters, flow commands, counters, clk domain
cc_sweep            initialization sweep after rst_n
cc_clock_gate       wrapper of the ASAP7 ICG cell with its test enable on scan_en
==================  ======================================================================================

Cycle ``k`` is the cycle after the ``k``-th rising edge that follows issue. The descriptor register, loaded when the ACK is accepted, is cycle 0 when nothing holds it.

========  ===========================================================================================
Cycle     Work
========  ===========================================================================================
0         descriptor register, hold rules, bank and row decode
1         delay split; bank address register, straight to the SRAM pins, which register it
2         SRAM access; read data captured beside the bank and merged with the newest queued write
3         transport south, bank select; gain over the delays
4         loop entry: forwarding select across the loop output and the central buffer
5 to 12   the loop: reciprocal of W, multiply, compare, clamp, multiply, clamp
13        new state words; window sent and its reciprocal
14 to 16  pacing: multiply by RTT, sum and shift, normalize
17        rate update formed and pushed towards the FIFO
18        write-back register (both words issued north); output register, which is the FIFO head
19        ``rate_valid`` first sampled high
========  ===========================================================================================

One cycle of the 20-cycle latency limit is spare.

The loop holds two multiplies in series (``A x Rw`` and ``W x (4096 - f)``). Every product that needs no flow state is made before the loop, and the products are split into registered stages in the RTL. Synthesis does no retiming.

Parameters
~~~~~~~~~~

A parameter write holds the intake until every operation already issued has left the loop (cycle 13), then takes effect, and issue resumes. Every operation therefore works with one set of parameters from issue to write-back, and in the rate stream there is exactly one point at which a new value starts to apply. A write costs about 14 cycles of issue, which is negligible for a configuration access. The datapath reads the parameter registers directly and needs no per-operation copy.

Forwarding
~~~~~~~~~~

Operations on one flow are issued at least 10 cycles apart, so an operation reaches the loop entry no earlier than the cycle in which its predecessor's result sits in the loop output register. The write-back words reach the bank at the end of cycle 18, into the queue or straight into the SRAM input registers. An operation issued ``s`` cycles after its predecessor compares the queue and the SRAM input registers in its cycle 2, which is the predecessor's cycle ``s + 2``, so it sees the predecessor there when ``s >= 17``. For ``10 <= s <= 16`` it must find the predecessor at loop entry, in the predecessor's cycles 14 to 20. The central forwarding buffer is therefore the post-loop pipeline from cycle 14 to 20, seven entries that each hold a handle, a valid bit and both words. The youngest match wins, then the queued write, then the SRAM data. The bank pipeline model (see the protocol models document) shows that a buffer ending at cycle 19 gives a stale read and that one ending at 20 is enough.

Write-back queue
~~~~~~~~~~~~~~~~

Each bank queues its writes in order and writes the oldest to both SRAMs in any cycle in which no read uses the port. A write that arrives while the port is free and the queue is empty goes straight to the SRAM input registers. The cycle-2 merge therefore compares the write held in the SRAM input registers as well as the queue, and the newest match wins. The intake counts, for every bank, the writes that are issued and not yet in the SRAM input registers, from its own issue history: a write arrives exactly 19 cycles after issue and leaves in the first cycle from its arrival in which the bank has no read and it is the oldest. An operation is held while its bank already has 4 such writes. Every read that keeps a write waiting belongs to an operation that also counts as pending, so at most 2 writes ever wait in the queue, and the queue has 2 entries. The bank pipeline model confirms the bound, and a queue of 1 overflows in it. A limit of 4 pending writes carries one ACK a cycle spread over six banks.

Rate FIFO
~~~~~~~~~

An entry is reserved at issue and returned to the intake two cycles after the scheduler takes the update. With the scheduler always ready an entry is held for 19 cycles of pipeline, one in the FIFO head and 2 of return, so 22 entries give one ACK a cycle. The FIFO has 24.

Clocks and resets
-----------------

``clk`` runs at 941.176 ps and ``axi_clk`` at twice that, in phase, from the same source. Every path between the two is timed at one ``clk`` period, with no synchronizer. The ``clk`` domain finds the phase from a toggle register in the ``axi_clk`` domain: a ``clk`` register samples it every cycle, and when the two are equal the current ``clk`` cycle ends on an ``axi_clk`` edge. Values for the ``axi_clk`` domain are launched only in such a cycle and then hold for two ``clk`` cycles. A request from the slave is a level, answered by an acknowledge level (four-phase), so each request is taken once. No phase register in the ``clk`` domain is used, because ``rst_n`` can be released on either phase.

Each domain has its reset input and one registered copy. Ready registers are cleared while either the input or the copy is low, and the rest of the domain by the copy. This keeps a one-cycle reset from showing a port ready in the cycle in which the logic behind it is reset.

Scan shift runs both clocks at 100 MHz in phase with ``scan_en`` high. The SRAM chip enables are held low and every clock gate is open.

The chip may deliver ``axi_clk`` up to 30 ps ahead of or behind ``clk`` at the ports, at every corner, with skew and jitter between the two included. The constraints add these 30 ps to the uncertainty of every setup and hold check between the clocks (58 ps for setup, 38 ps for hold), so that the block is timed for any phase in that window. The hold of the crossing paths is met at their sources: after the clock tree, each register that launches into the other domain with less hold slack than 10 ps gets delay cells (HB1xp67) on its output, ahead of all its loads, and the ECO on the routed layout does the same on extracted wires before the general hold repair. One delay then serves every crossing endpoint of that register rather than a buffer in front of each. The project's clock report measures the window on each final layout as the 30 ps plus the worst hold slack of the paths into and out of ``axi_clk``, with their setup slack, and fails below 30 ps.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge to the south. The twelve SRAMs form one row along the north edge in mirrored pairs, one pair a bank, each pair's pins facing a shared channel between its two macros, and neighbouring banks back to back. Pin channels hold no standard cells. The macros obstruct M1 to M4, so the SRAM pins escape upward, and north pins and long wires cross the macros on M5 to M7. Each bank's capture registers, write-back queue and SRAM input registers sit in a strip south of its pair. The loop sits in the middle of the south band, the intake under the ACK pins at the south-west, the output FIFO under the rate pins at the south-east, and the AXI slave and registers north-centre below the SRAM row.

Utilization is the area of standard cells (fill, decap and taps aside) over the core area less the macro area: 50% for the base revision and 52% for the final RTL drop in the same outline (section Final RTL drop, Layout).

Outline
~~~~~~~

The first outline, 246 x 123 um, was sized before any layout from the scan netlist and the kit's expected growth. The first routed layout in it held 8,098 um2 of standard cells (40.5%), after the forwarding buffer and the write-back queue had been cut to the sizes that the bank model bounds. The outline was then set from that measured area:

=====================================================  ==============
Item                                                   Value
=====================================================  ==============
standard cells, first routed layout                    8,098 um2
free core area at 50%                                  16,196 um2
SRAMs, 12 x 16.72 x 42.0 um                            8,427 um2
core area needed                                       24,623 um2
die, 2:1                                               228 x 114 um
core                                                   (2.16, 2.16) to (225.828, 111.24) um
core area less SRAMs                                   15,971 um2
SRAM row, 12 macros and 6 channels of 2.16 um          213.6 um of 223.7 um
=====================================================  ==============

The core edges lie on the site and row grid, and the core top lies 0.12 um above the SRAM row, whose bottom is on a 2.16 um step from the core bottom so that the SRAM pins meet M4 tracks. The requirements expect the final RTL drop to add about 8% of logic in the same outline, which gives about 54%. The drop's planned figure is corrected from its measured growth, as given in the section Final RTL drop, Layout.

Pin channels are 2.16 um wide, one M4 track step more than the 2.0 um of pin access, because the trial global route left M2 over capacity under the row at 2.0 um. Standard-cell rows end 2.16 um below the SRAM row, and soft placement blockages keep global placement off the channel mouths, where each bank's 278 SRAM pins fan out. The record of those trials is runs/floorplan_trial.rst.

Pins
~~~~

The south edge holds 260 pins on M5 in port-list order from the west: ``ack_valid``, ``ack_ready``, ``ack_desc[0]`` to ``[191]``, ``rate_valid``, ``rate_ready``, ``rate_data[0]`` to ``[63]``. The north edge holds the AXI4-Lite ports, the clocks, the resets and the scan ports on M7, above the SRAM row. Both revisions keep these positions and layers.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: ../runs/cc_engine_units.png
   :width: 100%

The picture shows the final layout of the base revision as released in 1.1 and rebuilt byte for byte for release 1.2 (the layout of run spares-1, signed off in run release-1.2-base), with each unit in its own colour, drawn by ``make unit-picture`` in the release 1.2 build (run units-12). ``make unit-picture REVISION=drop`` and ``REVISION=fast`` draw the drop's and the speed grade's from their final databases. Registers, clock gates and SRAMs keep their hierarchical names in the flat netlist, but combinational cells do not. Each unnamed cell is therefore given the unit of most of its neighbours on nets of at most 16 pins, which placed 31,799 cells and left 1,003 unassigned, 1,000 of them the spare cells, which drive nothing (the magenta grid). ``cc_recip`` holds no register, so its cells count with the unit that instantiates it. The figures below are the cells' centres, area-weighted, and the span of the middle 80% of them, in um from the die's south-west corner. The SRAM row occupies y 69 to 111, the ACK pins x 3 to 168 on the south edge and the rate pins x 169 to 225.

==========================  ======  ==============  ===========  ==========
Unit                        Cells   Centre x, y     x span       y span
==========================  ======  ==============  ===========  ==========
banks (each pair's strip)   10,033  see text        32 to 191    46 to 65
cc_intake                   3,444   101, 14         45 to 152    3 to 36
cc_forward                  688     105, 42         48 to 162    35 to 55
cc_delay                    547     68, 15          56 to 91     10 to 19
cc_target                   10,354  61, 27          7 to 207     8 to 52
cc_update, fabric and host  6,058   187, 37         150 to 219   21 to 59
cc_datapath registers       4,904   87, 33          41 to 171    20 to 47
cc_pacing                   1,459   133, 19         126 to 143   12 to 29
cc_out_fifo                 2,721   195, 13         170 to 221   4 to 21
cc_axi_slave                380     112, 49         105 to 122   39 to 57
cc_regs                     2,904   103, 33         28 to 144    22 to 44
cc_sweep                    44      104, 43         103 to 106   43 to 44
==========================  ======  ==============  ===========  ==========

Against the floorplan:

* Bank strips lie directly south of the SRAM row, in y 46 to 65. Banks 1 to 4 are centred within 3 um of their SRAM pairs (x 63, 93, 133 and 166 against 61, 96, 132 and 167). Bank 0 is centred 23 um east of its pair (x 48 against 25), because ``cc_target`` fills the west end, and bank 5 is centred 33 um west of its pair (x 170 against 203), with its middle 80% spread from x 116 to 199, because ``cc_update`` fills the corner under that pair.
* The loop does not sit in the middle of the south band. ``cc_update`` lies in the east, from the south band up under bank 5's pair (centre x 187, y 37; block centre x 114), the loop's own registers in ``cc_datapath`` spread over x 41 to 171 west of it, and ``cc_pacing`` lies south of the middle (centre x 133, y 19), between the loop registers and the ACK pins, not beside ``cc_update``.
* ``cc_target``, the largest unit, which the floorplan gives no place, fills the west end from the south edge up to the bank strips and part of the south band.
* The intake lies along the south edge under the ACK pins (x 45 to 152, y 3 to 36), with the south-west corner left to ``cc_target``.
* The output FIFO lies at the south-east under the rate pins, as planned.
* The AXI slave lies north-centre directly below the SRAM row, as planned. ``cc_regs`` lies about 16 um further south, in the middle of the block between the bank strips and the loop, rather than beside the slave.

The base's layout of release 1.0 (run hold-3, before the spare cells) placed ``cc_update`` in the south band east of the middle, ``cc_pacing`` in the north-east corner under bank 5's pair and the intake's issue history beside the output FIFO. The spare cells and the placement that followed them moved these units, and the departures from the floorplan stayed of the same kind.

Placement was left to the timing- and routability-driven global placement with the floorplan's fixed SRAM row, pins, channel keep-outs and density, and no region or group constraint. The layout met every timing target as it stands (see the README), so the departures above cost no timing at the base revision's cell count.

.. image:: ../runs/cc_engine_drop_units.png
   :width: 100%

The final RTL drop, in its final layout of run drop-spares-1 (drawn in run units-12), places ``cc_target``, the banks, the loop registers, the AXI slave and the output FIFO as the base does. ``cc_regs``, which holds the profile registers, grew from 2,904 to 3,756 cells and reaches further south (span y 12 to 44 against 22 to 44), towards ``cc_target`` and the loop registers that its selected parameters feed. The cycle-0 select, whose length the drop's plan put at 150 to 200 um, therefore runs shorter. ``cc_update`` lies in the south band east of the middle (centre 161, 19), and ``cc_pacing`` in the north-east corner under bank 5's pair (centre 211, 55), where the base's layout of release 1.0 had them. The drop's timing was met with the same margins as the base's and its global route had no gcell over capacity (run drop-spares-1), so none of the departures was given a region or a change of floorplan.

.. image:: ../runs/cc_engine_fast_units.png
   :width: 100%

The speed grade, in its final layout of run fast-3 (drawn in run units-12), has the base's netlist at a shorter period and places its units as the drop does: ``cc_update`` in the south band east of the middle (centre 153, 18), ``cc_pacing`` in the north-east corner (centre 208, 50), the output FIFO at the south-east and ``cc_target`` at the west end. Its clock tree has 700 cells against the base's 534, and its hold buffers number 602 against 504. No unit was given a region for the grade: the third lever of its plan, placement of the update loop's stages, was not needed (see Speed grade at 1.125 GHz).

Power grid
~~~~~~~~~~

M1 and M2 carry the follow-pin rails. M9 straps 1.6 um wide at a 10.8 um pitch cover the die and are the block's supply pins. Each rail meets M9 through a stacked via. Over the SRAM row, M5 straps at a 2.4 um pitch cross the macros' M4 supply pins, and M8 straps under M9 complete the mesh there. The stacks from M5 to M8 are two cuts tall so that M6 stays free for the wires that cross the macros. M8 is left off the logic area. The static drop is at most 2% of the supply on each rail, with 3 mW for each SRAM.

Clock tree
~~~~~~~~~~

``clk`` drives one tree from a root near the centre of its sinks. The SRAM clock pins hang on the register tree and lead their input registers by at least 50 ps at FF, about 100 ps at SS. The SRAM holds for 50 ps, derated by 10% to 55 ps, and 8 ps of uncertainty adds to it, so a lead of 50 ps at FF leaves about 13 ps of hold to buffer on each SRAM input. The input paths lose the lead from their setup slack, and the read path gains it. Registers on port paths stay within 30 ps of the mean arrival. ``axi_clk`` is balanced against ``clk`` at the crossing registers. Before the repair that follows the tree, the scan chains are stitched again in the tree's order (see Scan).

Scan
~~~~

Every flip-flop is a scan flop. Synthesis maps only to flip-flops that have scan twins, and the twins are swapped in after the floorplan. After global placement the flops are stitched into 16 chains by location, with lengths within 5% of each other (819 or 820 flops in the first placement of the 246 um outline, 708 or 709 in the base revision and 750 or 751 in the drop of release 1.0, and 712 or 713 and 754 or 755 in release 1.1, whose chains hold the 60 spare flops (runs views-4 and views-5)). A chain that passes from one clock domain to the other does so through a lockup latch. Stitching by location after placement follows Post-placement scan chain reordering, sections 2 and 3: neighbouring flops in a chain shorten the scan wires and remove most of the hold fixing that a logical order would need. Once the clock tree is built, the chains are stitched again, depth first down each tree, so that neighbours in a chain share a leaf net and the derate of the fast corner leaves their shift paths alone. The restitch replaces each lockup latch by one beside the flop that captures from it, with its clock on the leaf net of the flop that launches into it (runs/lockup_latches.txt gives each level's). The stitch by location had left about half the shift paths across branches of the tree, and the hold repair after the tree put 1,312 buffers on them in the first signed-off base layout (signoff-6), against 4 after the second stitch (run hold-1). The ports and the chain lengths stay. The order handed to ATPG is the one traced on the final database (``cc_engine_scan_chains.txt``, written by ``make views``), following Post-placement scan chain reordering, sections 4 and 5, on handing a new order to ATPG and on a further reorder after the clock tree. The scan shift check on the final layout traces the order in the same way and compares the netlist with it. The restitch also writes its order among the flow's reports (``4_scan_chains.txt``) as a record of the flow, which no check or view reads. Clock gates are ICG cells behind ``cc_clock_gate`` with their test enable on ``scan_en``.

Spare cells
~~~~~~~~~~~

Both revisions carry spare cells, so that a change found after the base layers are fixed (the approval of the drop's profile register map is the one expected) can be made in metal alone. The cells are chosen for the changes that such a block takes late: register decode and read multiplexing, an added field or flag, an enable, and a setup or hold fix.

=====================  ================  =================  ==========================================
Cell                   In a group        In a register      Use
                                         group
=====================  ================  =================  ==========================================
INVx2                  2                 4                  inversion, small buffering
BUFx2                  1                 1                  buffering, a setup fix
HB1xp67                1                 2                  hold fix
NAND2x1, NOR2x1        2 each            4 each             decode
AND2x2                 1                 4                  decode
OR2x2                  1                 2                  merging a read value
AO21x1                 1                 2                  merging a read value, an enable
AOI21x1, OAI21x1       1 each            1 each             decode, gating
AO22x1                 1                 2                  two-way multiplexing
AOI22x1                1                 1                  two-way multiplexing, inverted
XOR2x1                 1                 1                  compare, toggle
SDFHx1                 1                 2                  an added register bit
TIELOx1                1                 1                  the tie of the group's inputs
total                  18 cells          32 cells
=====================  ================  =================  ==========================================

Forty groups are laid on the rows: ten by three at an even pitch (22.4 by 21.6 um), and ten more where four of those meet between x 20 and 136 um and y 8 and 52 um, over the register block and the AXI4-Lite slave. The twenty groups whose centre lies in that area hold the register composition, because a change of the register map is mostly address decode and read multiplexing, and the other twenty the plain one. Every point of the rows then has a group centre within 17 um, and every point of the dense region, x 28 to 128 um and y 8 to 52 um, within 13 um. The spares are 1,000 cells of 107.3 um2, which adds 0.67 points to the utilization of either revision. The count follows from the plan alone and was not set to reach a utilization. Each group sits in two neighbouring rows.

The spares are placed after global placement, ahead of the scan stitch, and fixed in place. Every input of a spare gate is tied low through its group's tie cell, the outputs are left open, and the gates, the tie cells and the tie nets are under dont_touch, so that no repair removes, resizes or buffers them. The spare flip-flops stay free of dont_touch, because the tree builder must connect their clock pins: they sit on ``clk`` and are sinks of its tree. Their data inputs are tied low, and their scan enable and scan input are wired as every other flop's, so they are stitched into the chains by location and again in the tree's order. Full scan therefore holds with the spares: each spare flop shifts in its chain and is tested as one, and a spare flop taken by a metal-only change keeps its chain and scan enable, so the new register bit is a scan flop from the start. The chain lengths include the spare flops. A spare flop is a ``clk`` register, and an ``axi_clk`` register added by a change would have to move its clock pin to an ``axi_clk`` leaf net, which no rehearsal has tried.

The project's spare check reads the spares from a layout's DEF, checks each group's composition, and fails on a point of the rows farther than 17 um from a group centre, or of the dense region farther than 13 um (scripts/check_spares, in the final checks of both revisions).

Retiming
~~~~~~~~

Synthesis does no retiming, and every pipeline register stands in the RTL where the cycle table puts it. Retiming in synthesis, sections 4 and 5, gives the reasons that apply here: moved registers change the reset behaviour of the first cycles and leave the equivalence check without register pairs. Where a stage needs balancing, the register is moved by hand in the RTL, and every netlist stays provably equal to the RTL with synchronous resets.

RTL freeze
----------

The RTL of the base revision is frozen as of commit 1b0d136. At that point every testbench run passed, coverage stood at 99.7% of lines and branches, and the first whole sign-off on the 228 x 114 um outline passed every check but the record of its figures. The freeze fixes, for both revisions:

* the die, 228 x 114 um, and the core, (2.16, 2.16) to (225.828, 111.24) um;
* the pins: the south edge on M5 and the north edge on M7, in the order and at the positions that the pin script gives from the port list;
* the SRAM row and its pin channels.

A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and is recorded with it.

Changes after the freeze:

* commit c8c313e, in ``rtl/`` and in the drop's RTL patch: every assertion is off while ``scan_en`` is 1 and at the first edge after it (``scan_en`` in its disable condition, ``!$past(scan_en)`` in its antecedent), and ``cc_axi_slave`` and ``cc_intake`` take ``scan_en`` for their assertions only. Reason, a failing test: the bench's core reset run enters scan shift with a parameter write handed over, and failed on every level at the crossing assertion of ``cc_regs`` (at the profile assertion in the drop and the rehearsal change), because the shift puts both clocks in phase and opens every clock gate. No logic changed: every level's netlist is byte for byte the previous one, and every final layout rebuilt byte for byte (the release 1.5.1 build, runs/release_1_5_1.rst).

Release
~~~~~~~

Release 1.0 is commit 0afa63b, with the base revision and the final RTL drop built from it. Both layouts were rebuilt from a clean checkout of that commit and passed the sign-off command with its release bars. The drop's utilization of 51.9% against about 54% is the one listed miss, so the base is signed off and the drop passes the sign-off command without being signed off in full. The run is recorded in runs/release_1_0.rst. Its drop is not signed off in full under the planned utilization of that time, about 54%.

Release 1.1 lays out both revisions again in release 1.0's outline and pins, with the spare cells of the section Spare cells, the phase window of the section Clocks and resets, no overflow left by the global route after the clock tree, and the drop's planned utilization corrected to 52%. Both revisions are signed off (runs signoff-9 and drop-signoff-2), and the rehearsal change is made on the drop's layout in metal alone (runs/rehearsal_eco.rst). The release run is recorded in runs/release_1_1.rst.

Final RTL drop
--------------

The final RTL drop adds eight traffic-class profiles. Each ACK carries a class in ``ack_desc[165:163]``, which the base revision ignores, and the class selects the profile whose parameters the ACK's update uses. Everything else in this plan holds for the drop unchanged: the flow state, the arithmetic, the cycle table, the hold rules, the forwarding, the resets and the floorplan. The registers of the drop are given in the interface document, section Final RTL drop.

Profiles
~~~~~~~~

A profile holds five parameters, which replace the base's single registers of the same function in the arithmetic:

==================  ======  =========================================  ==============================
Profile parameter   Width   Replaces, in the section Arithmetic         First used in cycle
==================  ======  =========================================  ==============================
BASE_TARGET         24      ``FABRIC_BASE`` in ``t0``                  1
HOP_STEP            16      ``HOP_STEP`` in ``t0``                     1
DECREASE_GAIN       12      ``DECREASE_GAIN`` in ``g``, both windows   3
INCREASE_STEP       16      ``INCREASE_STEP`` in ``I``                 4
DECREASE_CAP        12      ``DECREASE_CAP`` in ``f`` and for a NACK   9
==================  ======  =========================================  ==============================

``HOST_TARGET``, ``TARGET_RANGE`` and ``TARGET_ALPHA`` (the window-shrink term of the fabric target), ``WINDOW_MIN``, ``WINDOW_MAX`` and ``INIT_WINDOW`` stay global. The decrease gain of the selected profile applies to the host window as well as to the fabric window, as the single gain does in the base. A flow initialization and a flow read use no profile parameter, so their class is 0 and has no effect.

Every profile resets to the base revision's reset values. With every profile left at its reset value, the drop produces exactly the base revision's rate updates and state for any traffic, whatever the classes.

Select
~~~~~~

The class is registered with the descriptor in cycle 0 and travels with the operation in a 3-bit pipeline register to cycle 8. Each parameter is selected from the eight profile registers by the class of the cycle before its use and registered, so every use reads a register, as it reads the parameter register in the base:

========  =====================================================  =======================================
Cycle     Select (class of this cycle, 8-to-1, registered)       Register read in the next cycle
========  =====================================================  =======================================
0         BASE_TARGET, HOP_STEP                                  cycle 1: ``t0`` sum
2         DECREASE_GAIN                                          cycle 3: ``g`` partial products
3         INCREASE_STEP                                          cycle 4: ``I`` partial products
8         DECREASE_CAP                                           cycle 9: clamp of ``f``
========  =====================================================  =======================================

The loop's recurrence runs from the loop output register (cycle 13) through the forwarding select (cycle 4) to cycle 13 again. The only profile parameter inside that span is DECREASE_CAP, which enters the clamp of cycle 9 from its own register. The class select therefore adds no logic to any path of the recurrence, and the 10-cycle spacing of one flow's operations and the 19-cycle latency stay as in the base. The select of cycle 8 is a path from the class register and the profile registers to the cap register, outside the loop.

The use cycles are those of the per-ACK terms in the section Arithmetic: the target sum in cycle 1, the gain products in cycle 3 and the increase products in cycle 4. Each select is made in the cycle before, from the class of the operation in that cycle, so an operation never reads a register selected for its neighbour, however the classes of back-to-back ACKs differ.

A profile is selected from registers that cannot change while the operation is in flight. A profile write follows the base's parameter rule: it holds the intake until every issued operation has left cycle 13, then takes effect, and issue resumes. The cycle-0 select is loaded at the issue edge, one edge earlier than any parameter is read in the base, so the rule is stated for the drop as follows: the edge at which a parameter register takes its new value is never an issue edge, and the first operation issued after the write is issued at a later edge. An operation held in cycle 0 reselects at every edge, and only the select of its issue edge counts. Every select and every use then lies in cycles 0 to 9 of an operation that was issued either wholly before or wholly after the write, so an operation uses one profile's values from issue to write-back, and those are the values at its issue. Without the rule, a write landing at an issue edge would give that operation the old target and the new gain, increase step and cap.

A write to one of the base's parameter offsets that became a profile parameter (``FABRIC_BASE``, ``HOP_STEP``, ``INCREASE_STEP``, ``DECREASE_GAIN``, ``DECREASE_CAP``) writes that parameter of all eight profiles at once. Software written for the base revision therefore drives the drop exactly as it drives the base. A read of such an offset returns profile 0's value.

Size and timing
~~~~~~~~~~~~~~~

================================================  ==============
Item                                              Estimate
================================================  ==============
profile registers, 7 profiles more of 80 bits     560 flip-flops
selected parameters, registered                   80 flip-flops
class pipeline, cycles 1 to 8                     24 flip-flops
clock gates, one per byte of each profile word    77 more
select multiplexers, 80 bits 8-to-1               about 600 cells
read multiplexer and decode of 40 more registers  about 1,000 cells
total                                             about 2,500 cells, 6% of 42,824
================================================  ==============

The requirements expect about 8% more logic. The estimate is lower because only five parameters become per-profile and the selects need no arithmetic. The drop is synthesized as it is written: it is neither padded nor cut to reach a figure, and the measured count is recorded in the run records.

The profile registers sit with the register block north-centre, below the SRAM row. The class of cycle 0 comes from the intake's issue register at the south-west, and the selected parameters feed the per-ACK terms and the loop in the south band, so the cycle-0 select can run from the south-west to the north-centre and back, about 150 to 200 um, through an 8-to-1 multiplexer in a whole cycle. Its slack is read at placement. The later selects start from the class pipeline beside the datapath. The cap register is loaded in cycle 8 and read in cycle 9, at the clamp, with no logic between the register and the compare beyond that of the base.

Layout
~~~~~~

The drop is laid out in the base's outline with the base's pins, SRAM row, pin channels, power grid and clock scheme, by the same flow scripts. Its own settings are a placement density for its larger cell area and the names of its files. Its sign-off configuration keeps ports, pins, pin order and outline against the base's final layout.

The outline was sized at RTL freeze for 50% with the base and for about 54% after the drop, from the requirements' estimate of 8% more logic. The drop has 44,584 cells after synthesis against the base's 42,824, which is 4.1% more (run drop-place-1). As with the base's cell count, where the estimate of about 46,000 gave way to the 42,824 measured, the planned size is corrected from the measured growth: 50% x 1.041 = 52.05%, or 52%. The drop's planned utilization is therefore 52%, against the requirements' figure of about 54%, measured by the project's floorplan script on the final layout within the base's band of 1.5 points (50.5% to 53.5%). The figure counts every standard cell of the layout, spare cells included. The design is neither padded nor cut to reach it.

Build
~~~~~

The base's RTL, reference model, testbench and design file stay as they are, and make rebuilds the base from them. The drop's changes to each are patches in ``eco/drop`` that make applies to a copy under ``build/drop/src``, from which the drop is synthesized, laid out and signed off.

Rehearsal change
----------------

The rehearsal change rehearses the metal-only ECO path on the final RTL drop. No customer asked for it, and it ships in no revision. It moves the profile window from 0x100 to 0x200 and adds the read-only register ``PROFILE_STATUS`` at 0x070, as given in the interface document, section Rehearsal change. In the RTL it changes one constant of the profile decode in ``cc_regs``, adds there four flip-flops that take the profile number and the written flag at the edge at which a profile write takes effect, and adds one entry to the register read multiplexer. It is built on the drop's routed layout with spare cells and metal only, so its sign-off configuration keeps the base layers, ports, pins, pin order and outline against the drop's final layout. On the layout the change is stated as logic beside the routed netlist, whose 47 cells take spares over the register block, and the window moves because the register block's decode sees address bits 8 and 9 exchanged: the two address registers' loads that lead into the ``clk`` domain change over to the other bit, and no gate is needed for it (runs/rehearsal_eco.rst). Its RTL, reference model, testbench and design file changes are patches in ``eco/rehearsal`` that make applies to a copy of the drop's patched sources under ``build/rehearsal/src``.

Speed grade at 1.125 GHz
------------------------

The level ``cc_engine_fast`` is the base revision at a faster grade. ``clk`` runs at 1.125 GHz (888.9 ps) and ``axi_clk`` at half that and in phase (1,777.8 ps). Scan shift stays at 100 MHz. The RTL is the base's own files, and the grade keeps the base's function cycle for cycle, so the latency, the throughput and the testbench are the base's. Corners, on-chip variation, uncertainty, the Vt rule, scan, the IR drop limit and the routing layers are also the base's. Each SRAM is charged 3.18 mW in power and IR drop, the 3 mW of the base scaled with the clock.

The port budgets stay in picoseconds, 376 ps for ``ack_`` and ``rate_`` (and the core reset and scan ports) and 940 ps for ``axi_``, because the neighbours' own delays do not shrink with this block's clock. The block's share of each port path therefore shrinks by 52.3 ps on ``clk`` and by 104.6 ps on ``axi_clk``. The 30 ps phase allowance between ``clk`` and ``axi_clk`` is kept, and so are the delay cells that meet the crossing hold at the launching registers.

The grade takes the base's slot in the chip floorplan. Its outline, pins, pin order and pin layers are the base's, and its sign-off configuration keeps them with a frozen table against the base's final layout. It is laid out in the base's floorplan with the base's spare plan, cell padding and routing adjustments, and is held to the base's 50% utilization and band. No logic is added to reach a size, and no function is removed.

================================  ==========================================================
Item                              Grade
================================  ==========================================================
constraints                       ``constraints/fast/flow.sdc`` (layout), ``constraints/fast/func.sdc``, the base's ``constraints/shift.sdc``
design file                       ``design_fast.json``, clocks of 0.888889 and 1.777778 ns
settings                          ``flow/fast.mk``, the base's with the netlist and constraints changed
layout variants                   ``fast`` and ``fast_eco``
make targets                      the base's with the prefix ``fast-`` (``make fast-eco``)
sign-off                          ``signoff/cc_engine_fast.toml``
================================  ==========================================================

Paths at placement
~~~~~~~~~~~~~~~~~~

The base's placed layout of release 1.1 (run spares-1), timed under the grade's constraints with placement parasitics (run fast-base-place), fails 109 ``clk`` endpoints by up to 38.4 ps. The grade's own layout, synthesized and placed at 888.9 ps with the scan flops, clock gates, on-chip variation and uncertainty in (run fast-1), fails none. ``make path-classes`` sorts the setup endpoints within 52.3 ps of failing by class. The crossing class holds the paths between ``clk`` and ``axi_clk``, I/O those from or to a port, and the SRAM class those that start or end on an SRAM pin. The rest are classed by the register that they end on.

==================  =============================  =============================
Class               Base layout at 888.9 ps        Grade's placement (fast-1)
                    (fast-base-place)
==================  =============================  =============================
multiplier halves   275 near, 38 fail, -27.1 ps    105 near, 0 fail, +22.0 ps
excess products     280 near, 38 fail, -38.4 ps    80 near, 0 fail, +21.7 ps
reciprocal          42 near, 9 fail, -17.0 ps      19 near, 0 fail, +27.6 ps
forwarding select   none near                      none near
SRAM paths          none near                      none near
I/O                 20 near, 0 fail, +2.3 ps       15 near, 0 fail, +26.1 ps
crossings           none near                      none near
other               34 near, 24 fail, -8.8 ps      13 near, 0 fail, +34.8 ps
total negative      -1,120.5 ps                    0
==================  =============================  =============================

The multiplier halves are the update loops' and the pacing multiplies, split into halves, and their sums. The excess products are the target unit's gain and excess products. The other failing endpoints of the base's layout are the delay split's fabric delay (``u_delay.fabric_c2``). The I/O endpoints are the register block's read data, timed from ``rst_n``.

Levers
~~~~~~

The levers are used in this order, and each is taken only where the one before it leaves a failing endpoint:

1. The SLVT budget on the failing cones. Synthesis at the grade's period maps the cones of the failing endpoints with more SLVT cells and larger drives. In run fast-1 it spent 6.5% of cells on SLVT (the base's synthesis 5.5%), for 0.16% more area, and bought all 109 endpoints at placement. After the tree, at global route and in the ECO, the flow's repairs swap Vt and size on failing paths as for the base. The share is checked against 28% at every stage (``scripts/check_vt``).
2. Sizing, the same repairs with SLVT at its limit, or with no path left that SLVT would buy.
3. Placement of the update loop's stages, in the order of the cycle table, where a placed path crosses the block between two loop stages.

Clock skew is used only within the base's rules: port registers within 30 ps of their mean arrival, and the SRAM clock ahead of its input registers by at least 50 ps at FF. An RTL retiming would come last, with a reason from the placed paths, as patches in ``eco/fast`` applied to a copy as the drop's are, and keeping every port's behaviour cycle for cycle.

The grade closed with the first lever (runs/speed_grade.rst). Its settings differ from the base's in two more places, each from a layout run: the scan stitch before the clock tree places each lockup latch beside its launching flop (``SCAN_LOCKUP_AT_LAUNCH``), so that the tree is built with the latch there, because in run fast-1 chain 15's crossing spanned 110 um and its final latch, at the capturing end, broke the clock slew limit; the restitch after the tree then replaces that latch as in every level (section Scan; in the grade's final layout 1.0 um from its capturing flop and 112.7 um from its launching flop, runs/lockup_latches.txt), and sign-off's clock slew check, which guards its clock pin, passes; and hold is repaired to 10 ps instead of 5 ps, because sign-off's extraction reads input-port hold up to 5 ps below the flow's.

Derivative with seven banks
---------------------------

The level ``cc_engine_7bank`` is the base revision with ``NUM_BANKS`` set to 7. It carries the base's function, not the final RTL drop's. Fourteen fakeram_256x64 macros form seven banks of two and hold 1,792 flows. Ports, registers, the cycle table, the hold rules, latency, throughput, clocks and resets are the base's. Only the values that follow from the bank count change:

=================================  ==============================  ==============================
Item                               Base                            Derivative
=================================  ==============================  ==============================
banks, SRAMs                       6, 12                           7, 14
flows                              1,536                           1,792
bank                               handle mod 6                    handle mod 7
row                                handle div 6                    handle div 7
handles out of range               1,536 to 2,047                  1,792 to 2,047
``CONFIG``                         0x00006006                      0x00007007
=================================  ==============================  ==============================

Handle 1,791 is row 255 of bank 6. Handles 1,536 to 1,791, which the base drops, are flows of the derivative in rows 219 to 255. An ACK whose handle is 1,792 or more is accepted, counted in ``RANGE_DROPS`` and discarded, and a flow command with such a handle answers SLVERR and writes nothing. The range compare must precede the row decode, because handle 1,792 would otherwise reach row 256, which an 8-bit row address takes as row 0 of bank 0 (flow 0), and handle 2,047 would reach row 292, taken as flow 255. ``ID`` keeps the base's value, so software tells the derivative by ``CONFIG``.

Bank limits
~~~~~~~~~~~

The write-back queue of 2 entries and the limit of 4 pending writes are bounds of one bank. Each bank has its own SRAM port, its own queue and its own count in the intake, and the intake holds an operation on the count of that operation's bank alone. A seventh bank therefore adds one count and changes no other. The bank pipeline model (see the protocol models document, section Bank pipeline model) follows a single bank cycle by cycle and has no bank count, so its result covers each of the seven banks as it covers each of the six: the run ``bank_pipeline`` of ``scripts/run_models``, 9,236,873 states with no error, holds for the derivative as it stands. The model was not run again for the derivative. The central forwarding buffer compares handles over cycles 14 to 20 whatever the bank count, and the rate FIFO's 24 entries follow from the latency alone.

With one ACK a cycle stepping through the banks in turn, a bank receives at most 3 writes in any 19 consecutive issue cycles, against 4 with six banks, so the write limit holds the intake less often than in the base. A burst to one bank still issues 4 operations and then waits for the oldest write to leave.

Size
~~~~

Synthesis of the derivative gives 44,925 cells, 11,878 of them registers, and an area of 16,560.7 um2 with the fourteen SRAMs (9,831 um2) included, of which 4.7% of cells are SLVT (run 7bank-synth-1). The plan's estimate was about 45,000 cells, from the trial synthesis at ``NUM_BANKS`` = 7 (44,563), and the base has 43,222 cells, so the seventh bank adds 1,703 cells (3.9%).

Build
~~~~~

The base's RTL, reference model, testbench and design file stay as they are. The derivative's changes to each are patches in ``eco/7bank`` that make applies to a copy under ``build/7bank/src``, as for the final RTL drop, and its targets are the base's with the prefix ``7bank-``.

Floorplan
~~~~~~~~~

The derivative keeps the base's 2:1 outline rule and 50% utilization, in the base's band of 48.5% to 51.5%, with its own outline and pin positions. The first routed layout, at the estimate of 239.76 x 119.88 um, held 8,456.7 um2 of cells at 48.7% (run 7bank-1). 50% then needs 16,913 um2 of free core beside the fourteen SRAMs (9,831.4 um2), 26,745 um2 in all. The core's top stays on the base's grid, 0.12 um above the SRAM row, whose bottom lies on a cell row and on the M4 tracks, 2.16 um steps from the core's bottom. A core 113.4 um tall is then 235.872 um wide (4,368 sites), and one row step taller would need a die taller than half its width. The die is 240.192 x 120.096 um (28,846 um2, against the limit of 29,000 um2), 2.16 um outside the core at the south, west and east edges and 4.536 um at the north.

=========================  =======================================================================================
Item                       Derivative
=========================  =======================================================================================
die, core                  0 0 240.192 120.096, 2.16 2.16 238.032 115.56 um
SRAM row                   banks 5 to 0 from the west, x 24.4 to 238.0, y 73.44 to 115.44 um, mirrored pairs FN N
bank 6's pair              x 2.16 to 37.76, y 19.46 to 61.46 um, oriented S FS, 11.98 um below the row
pin channels               2.16 um in every pair, hard blockages over them, soft blockages 5.4 um deep at each mouth
south pins                 260 on M5 in port-list order from x 2.99 to 237.18 um, 0.904 um apart (ACK pins to 177.5 um)
north pins                 143 on M7 from x 65.55 to 174.61 um, 0.768 um apart, above the SRAM row
spare groups               47, on an 11 by 3 grid below the SRAM row with the register-block extras, two in the
                           north-west corner beside the row, centres inside an SRAM's keep-out moved out of it
=========================  =======================================================================================

Bank 6's pair is flipped north-south so that its read-data pins and the working end of its channel face the band between it and the row. Flipped, its pins meet the M4 tracks with its bottom 0.024 um above the 2.16 um grid. Bank 5's channel opens into the same band. The band holds about 7.5 um of cell rows, since rows stop 2.16 um from an SRAM's top and bottom edges.

The plan gave two arrangements: the row flush with the core's west edge and bank 6 on the east edge, and its mirror image, the row flush east, banks 5 to 0 from the west, and bank 6 on the west edge. Both were placed from the same netlist at the final outline and routed globally (runs/derivative_7bank.rst). Neither trial route had a gcell over capacity, and the mean usage at each channel mouth differed by at most 4 points. Bank 6's read data reaches its capture registers with over 500 ps of slack at placement in both, and its write-back with over 640 ps. The worst placed path was +18.1 ps with bank 6 on the east and +15.8 ps on the west, both in the target unit's products, far from bank 6. After the clock tree, the in-flow global route left six gcell edges over their adjusted capacity with bank 6 on the east, in the strips of banks 3 and 4, and none with bank 6 on the west. The mirror image is therefore the derivative's floorplan (``SRAM_ARRANGEMENT`` west in ``flow/7bank.mk``).

The pins keep the base's names, order and layers at the derivative's own positions. The spare groups follow the base's rules and spread targets, checked on the derivative's placed layout before the count was fixed: the base's ten columns left a row corner 17.6 um from its nearest group, against 17 um, so the grid has eleven (47 groups, 16.45 um worst and 12.31 um over the register block, run 7bank-trial-2). Hold is repaired to 10 ps from the first layout, and the stitch before the clock tree places each scan lockup latch at its launching flop, as in the speed grade.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: ../runs/cc_engine_7bank_units.png
   :width: 100%

The picture is the derivative's final layout (run 7bank-4), drawn by ``make 7bank-unit-picture``; the table gives the figures of run 7bank-3, of release 1.3, from which no unit centre of 7bank-4 lies more than 2 um. The plan placed ``cc_target`` at the end of the block under banks 0 and 1, ``cc_intake`` under the ACK pins at the south-west, ``cc_update`` beside the loop registers in the middle of the south band, ``cc_out_fifo`` under the rate pins at the south-east, ``cc_regs`` below the AXI slave, and each bank's strip at its channel mouth. In the mirror image that was built, banks 0 and 1 stand at the east end. Figures are area-weighted centres and the span of the middle 80% of the cells, in um.

==========================  ======  ==============  ==============  ===========  ==========  ==========================================
Unit                        Cells   Plan            Centre x, y     x span       y span      Against the plan
==========================  ======  ==============  ==============  ===========  ==========  ==========================================
cc_target                   10,029  east end,       140, 19         89 to 193    7 to 34     east of the middle, south of banks 1 to 3
                                    under banks 0
                                    and 1
cc_intake                   3,425   under the ACK   64, 33          7 to 98      3 to 94     as planned, with a part in the north-west
                                    pins, south-                                             corner
                                    west
cc_update, fabric and host  6,062   middle of the   187, 41         146 to 232   30 to 53    east, beside the target and the FIFO
                                    south band
cc_datapath registers       4,937   middle          86, 33          41 to 185    14 to 49    as planned
cc_out_fifo                 2,702   under the rate  215, 16         195 to 234   5 to 27     as planned
                                    pins
cc_regs                     3,103   below the AXI   120, 36         97 to 162    16 to 49    as planned (slave at 115, 58)
                                    slave
cc_pacing                   1,440   not planned     22, 11          6 to 28      5 to 16     south of bank 6's pair
banks 0 to 5                1,594   at their        see below       see below    51 to 107   0 to 14 um west of their channels
                            to      channel
                            1,749   mouths
bank 6                      1,796   at its channel  22, 69          6 to 48      51 to 89    in the band and the corner above its
                                    mouth                                                    mouth
==========================  ======  ==============  ==============  ===========  ==========  ==========================================

The strips of banks 0 to 5 are centred at x 211, 182, 149, 103, 63 and 30 um, against their channels at 220, 185, 149, 113, 78 and 42 um, at y 61 to 70 um, and those of banks 4 and 5 reach into the north-west corner up to y 107 um. Bank 6's channel lies at x 20 um.

Two units depart from the plan. ``cc_update`` lies at the east end beside the output FIFO, where it lay in the base (centre 187, 37, under bank 5's pair), and now under banks 0 and 1. ``cc_target``, which filled the west end in the base, lies in the south band from the middle eastwards, because bank 6's pair and ``cc_pacing`` now hold the west end up to x 38, so the two units have swapped the places that the plan gave them. ``cc_pacing``, which the plan does not place, sits in the south-west corner under bank 6's pair, 165 um from ``cc_update``. The strips of banks 0 and 3 to 5 lie 9 to 14 um west of their channels. The layout met setup by 36.8 ps in the flow and its global route after the tree had no gcell over capacity (run 7bank-3), so no departure was given a region or a change of floorplan.

Derivative with one wide SRAM a bank
------------------------------------

The level ``cc_engine_wide`` is the base revision with each bank's two fakeram_256x64 replaced by one fakeram_256x128. It carries the base's function, not the final RTL drop's. Six macros, one a bank, hold the 1,536 flows. Ports, registers, ``ID`` and ``CONFIG`` (0x00006006), the cycle table, forwarding, the write-back queue, the pending-write limit, the sweep, the range check, latency, throughput, clocks and resets are the base's, so software sees no difference from the base. The derivative takes the base's slot, with the base's outline and pins.

=================================  ==============================  ==============================
Item                               Base                            Derivative
=================================  ==============================  ==============================
SRAMs                              12 fakeram_256x64, 2 a bank     6 fakeram_256x128, 1 a bank
macro                              16.72 x 42.0 um                 16.72 x 84.0 um
SRAM area                          8,427 um2                       8,427 um2
row of a bank                      word A in the first SRAM,       word A in bits 63:0,
                                   word B in the second            word B in bits 127:64
SRAM pins a bank                   278                             267
power charged for each macro       3 mW                            6 mW
power charged for the SRAMs        36 mW                           36 mW
=================================  ==============================  ==============================

Memory
~~~~~~

fakeram_256x128 has the timing and power arcs of fakeram_256x64. The kit's two Liberty files differ only in width and area. Every pin lies on the west edge on M4:

=================  ====================================
Pins               Height above the macro's bottom
=================  ====================================
``rd_out[127:0]``  0.06 to 36.6 um
``wd_in[127:0]``   39.2 to 75.8 um
``addr_in[7:0]``   78.4 to 80.4 um
``we_in``          83.0 um
``ce_in``          83.3 um
``clk``            83.6 um
=================  ====================================

``cc_sram`` wraps one fakeram_256x128 with 128-bit write and read data, and holds its chip enable low during scan shift as in the base. ``cc_bank`` instantiates one ``u_sram``, with ``{sram_data_b, sram_data_a}`` as write data and ``{read_b, read_a}`` as read data. The 6 mW for each macro is the requirement's 3 mW for a 256x64 scaled by its bits. The kit's Liberty charges the same clock energy a cycle for either width, so the derivative's lower SRAM power at the workload comes from that model and is not a saving in silicon.

The kit's simulation model of fakeram_256x128 ORs each write into the old word, so a word written over another keeps the other's set bits (a window swept to 0xA000 and cut to 0x9000 reads back 0xB000). The project's simulations and sign-off use a model of its own in which a write replaces the word (``model/fakeram_256x128.sv``).

Cycle table
~~~~~~~~~~~

In the base, the two SRAMs of a bank share the address, chip enable, write enable and clock, and are read and written together in one cycle. One access of the 128-bit word at the same address, with the same enables and in the same cycle, does the same work. The bank address register still drives the SRAM pins in cycle 1, the SRAM is accessed and the read data captured in cycle 2, and the write-back queue still writes both words of its oldest entry in one free cycle of the port. No row of the cycle table, no forwarding distance and no bound of the bank pipeline model changes.

Size
~~~~

Synthesis of the derivative gives 43,243 cells with the six SRAMs, 11,335 registers and an area of 14,917.2 um2 with the SRAMs (8,255.6 um2 by their Liberty area) included, of which 6.3% of cells are SLVT (run wide-synth-1). Without the macros, as sign-off counts them, that is 43,237 cells (run wide-size-1) against the base's 43,222 (run release-1.3-base), 15 more (0.03%). The base also has 11,335 registers (run signoff-7). The RTL change adds no logic, and where the 15 cells come from in the mapping was not traced.

Build
~~~~~

The base's RTL, reference model, testbench and design file stay as they are. The derivative's changes to the RTL and the design file are patches in ``eco/wide`` that make applies to a copy under ``build/wide/src``, as for the seven-bank derivative, and its targets are the base's with the prefix ``wide-``. The model and the testbench are not patched. ``SRAM_MASTER`` (fakeram_256x64, or fakeram_256x128 for the derivative) and ``SRAMS_PER_BANK`` (2 or 1) select the macro in synthesis, the layout scripts and the project's simulations, and their defaults leave the other levels as they are. The derivative is signed off by ``signoff/cc_engine_wide.toml``.

Floorplan
~~~~~~~~~

The derivative takes the base's outline (228 x 114 um, core 2.16 to 225.828 by 2.16 to 111.24 um), pins and 50% utilization, in the base's band of 48.5% to 51.5%. The six macros stand upright along the north edge with their bottoms at y = 25.92 um, on a cell row and on the M4 tracks, and leave a band of 23.8 um below them. They block M1 to M4 over 84 um of the core's 109 um, so the band's M2 and M4 and M6 over the macros carry all traffic from west to east.

Each bank's logic takes a column of rows beside the macro's pin edge, and no pin edge faces another across one channel. Rows stop 2 um from the macros' sides (``TAP_HALO_X``), which keeps the access strip along the pins free of cells, end caps included, and 2.16 um below them. The plan's two arrangements were placed and routed from the same netlist:

==========================  ====================================  ====================================
Item                        Comb                                  Back to back
==========================  ====================================  ====================================
macros                      banks 0 to 5 from the west, all MY,   pairs 0-1, 2-3, 4-5, even bank R0,
                            pins east                             odd bank MY, pins outward
columns                     six of 20.54 to 20.59 um, one east    16.2 um at each core edge, two
                            of each macro                         shared of 45.45 um
row pieces in a column      16.47 um (18.58 um at the east edge)  14.15 to 14.20 um at the edges,
                                                                  41.36 um shared
==========================  ====================================  ====================================

The comb is the derivative's floorplan (``SRAM_ARRANGEMENT`` comb in ``flow/wide.mk``). Both trial global routes after placement had no gcell over capacity, and the pins of every bank had hundreds of ps to the loop in both. Back to back placed with more slack (+31.3 ps against +20.6 ps) and fewer endpoints within 52.3 ps (20 against 166), but after the clock tree its global route left one gcell edge of M2 over capacity and the comb's none, and the comb routed with +48.6 ps against +28.7 ps (runs/derivative_wide.rst).

In the comb's first placement the east-most bank's registers stood in bank 4's column, behind their own macro, and the bank at the west edge kept only 66% of its registers in its column. Each bank's registers (``g_bank[i].u_bank``, about 540 cells and 196 um2) therefore form a group in an inclusive region, a strip of 4.5 um (``SRAM_BANK_REGION``) beside the access strip over the macro's height. The placer keeps other cells out of a region, so a region over the whole column would have left the band 126% full. The bank's traffic to the loop then leaves the column at its foot beside the pins, where the global route after the tree found two gcell edges over capacity, and global placement keeps off a strip 5.4 um deep under each foot, from under the macro's corner to past the region, as it keeps off the base's channel mouths (soft blockage).

The SRAMs are clocked from the root of the register tree (``SRAM_CLOCK_LEAD_SLOW`` 150 ps), and each SRAM's clock buffer stands in its bank's column 3 um from the pin edge, level with the clock pin 83.6 um above the macro's bottom (``SRAM_CLOCK_BUFFER`` beside), so that the climb to the pin is a tree wire and the buffer drives a 3 um stub. Aimed at the base's 100 ps at SS, the tap search hung four of the six SRAMs on branches of the longer tree, where their earliest input registers led them by 30 to 49 ps at FF. Hold is repaired to 10 ps from the first layout.

Spare groups lie on the rows as they stand around the macros: the base's ten columns over two bands in the band under the SRAMs, and five groups down each bank column (``SPARE_COLUMN_PITCH`` 18 um, two across the east-most column, which is wider), 60 groups and 1,374 cells. No row point lies more than 13.1 um from a group, and none over the register block (the base's region, x 28 to 128 and y 8 to 52 um, which reaches into the lower part of three columns) more than 12.5 um, against 17 and 13 um, checked on the placed floorplan before the count was fixed.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: ../runs/cc_engine_wide_units.png
   :width: 100%

The picture is the derivative's final layout (run wide-7), drawn by ``make wide-unit-picture``. Figures are area-weighted centres and the span of the middle 80% of the cells, in um. The ACK pins run along the south edge from x 3 to about 165 um and the rate pins from there to the east corner, and the AXI4-Lite pins lie on the north edge around x 114 um.

==========================  ======  ==================  ============  ===========  ===========  ====================================
Unit                        Cells   Plan                Centre x, y   x span       y span       Against the plan
==========================  ======  ==================  ============  ===========  ===========  ====================================
cc_intake                   3,445   under the ACK pins  118, 25       52 to 194    3 to 85      under the ACK pins, from the middle
                                                                                                eastwards
cc_out_fifo                 2,718   under the rate      215, 30       201 to 224   6 to 64      as planned, and up the east column
                                    pins
cc_target                   10,478  loop area           57, 34        14 to 169    6 to 78      west band and the first two columns
cc_update, fabric and host  6,022   loop area           152, 36       119 to 184   7 to 72      middle band and bank 3's column
cc_datapath registers       4,961   loop area           126, 65       70 to 182    10 to 102    in the columns of banks 1 to 4
cc_regs                     2,848   below the AXI       94, 26        36 to 124    10 to 53     as planned (slave at 108, 90)
                                    slave
cc_pacing                   1,486   not planned         217, 96       215 to 224   83 to 108    top of the east column
banks 0 to 5                1,572   in their columns    26 to 209     in the       33 to 104    in their regions, 100% of their
                            to                                        regions                   registers
                            1,816
==========================  ======  ==================  ============  ===========  ===========  ====================================

``cc_intake`` lies under the ACK pins from the middle of the band eastwards rather than at the south-west, because ``cc_target``, the largest unit, fills the west end of the band and the first two columns. The loop units spread up the columns, which hold about 58% of cells against the band's 57%. ``cc_pacing`` sits at the top of the east column beside the output FIFO. The layout met its targets as placed, so no unit was given a region besides the banks.

Speed grade of the final RTL drop
---------------------------------

The level ``cc_engine_drop_fast`` is the final RTL drop at the grade of the section Speed grade at 1.125 GHz: the drop's RTL and function with ``clk`` at 888.9 ps and ``axi_clk`` at 1,777.8 ps in phase, and scan shift at 100 MHz. It shares with the drop its patched sources (``eco/drop``, applied to the copy under ``build/drop/src``), its bench (the locked base bench with the drop's bench patch), its register map and its floorplan: the SRAM row, the power grid, the 40 spare groups of 1,000 cells (107.3 um2) on the drop's grid, cell padding, routing adjustments and channel mouths. It shares with the base's grade the clocks, the constraints in ``constraints/fast`` (the 30 ps phase allowance, port budgets in picoseconds: 376 ps for ``ack_`` and ``rate_``, 940 ps for ``axi_``), corners, on-chip variation, uncertainty, the Vt rule, scan, IR drop, layers, the charge of 3.18 mW a SRAM, and the settings that the grade's layouts showed it needs: the stitch's lockup latch at its launching flop before the clock tree and hold repaired to 10 ps. It takes the base's slot: outline, pins, pin order and pin layers, kept by a frozen table against the base's final layout.

================================  ==========================================================
Item                              Drop's grade
================================  ==========================================================
sources                           the drop's patched copy, ``build/drop/src``
design file                       ``build/drop_fast/design.json``, written by ``scripts/drop_fast_design``
                                  from the drop's design file and ``design_fast.json``
constraints                       ``constraints/fast/flow.sdc`` (layout), ``constraints/fast/func.sdc``, ``constraints/shift.sdc``
settings                          ``flow/drop_fast.mk``: the drop's, with the grade's and the level's own
layout variants                   ``drop_fast`` and ``drop_fast_eco``
make targets                      the base's with the prefix ``drop-fast-`` (``make drop-fast-eco``)
sign-off                          ``signoff/cc_engine_drop_fast.toml``
utilization                       53%, band 51.5% to 54.5% routed
================================  ==========================================================

Design file. The level's design file is made, not written: ``scripts/drop_fast_design`` takes the drop's design file (sources, bench, plusargs, model) and takes from the grade's only the clocks and the flow's constraints, with ``flow/drop_fast.mk`` as the settings file. It fails when the grade's design file differs from the base's in any other entry, so that a setting of the grade cannot be left behind (``tests/cases/drop_fast_grade_other_macro.json``, a grade file with another macro, fails). Each period is stated once, in ``design_fast.json``, and each drop setting once, in ``eco/drop/design.patch``.

Size. Synthesis of the drop's sources at the grade's periods gives 45,372 cells as sign-off counts them (run drop-fast-signoff-1), against the drop's 45,105 at 941.2 ps (the drop's synthesis of release 1.1, ``runs/layouts_1_1.rst``), 267 more (0.6%), with 12,005 registers and 7.1% of cells SLVT (run drop-fast-synth-1; the flow's own count is 45,384 with the twelve SRAMs and the port buffers that layout builds). Synthesis at the shorter period maps the drop's selects onto 3,825 five-input AO32x1 cells against the drop's 2,888, and onto 1,699 eight-input OA332 cells against 2,381, which is why the level pads the AO32 cells (section Floorplan below).

Cycle table. The level runs the drop's RTL unchanged, so every register stands where the drop's cycle table puts it, and no RTL change was made for timing: the level closed at placement with no failing endpoint (runs/drop_speed_grade.rst), so no patch set ``eco/drop_fast`` exists. The latency (19 cycles), the throughput (one ACK a cycle), the forwarding distances and the parameter hold are the drop's, and the locked bench, which counts cycles, passes unchanged at the grade's periods.

Floorplan. The drop's floorplan as it stands. Utilization is a result: the grade grew 0.8 points from the base at the same RTL, from synthesis at the shorter period, a larger clock tree and hold buffers repaired to 10 ps, so the level plans 53% from the drop's 52.5%, with the floorplan check's band of 1.5 points either side (51.5% to 54.5% routed), which is never widened. The spare check holds the drop's 40 groups at 17 um over the rows and 13 um over the registers. The level's settings differ from the drop's in three places, each with its run:

* the five-input AO32 cells keep a free site on either side, as the cells of six or more inputs do, since the first layout left one M2 gcell edge over capacity after the tree under the SRAM row, where they gathered among bank 0's scan flops (run drop-fast-1);
* input ports that the setup repair at placement leaves without their buffer get one again, since sign-off failed seven ``axi_wdata`` ports that met logic directly (runs drop-fast-signoff-1 and drop-fast-4);
* the grade's setting that places the stitch's lockup latch at the launching flop before the clock tree, and hold margin of 10 ps.

Timing. At 888.9 ps every ``clk`` endpoint of the drop's layout with less than 52.3 ps of slack fails. Timed under the grade's constraints, the drop's placed layout fails 92 endpoints (run drop-at-grade-place): the multiplier halves and their sums (27, worst -20.7 ps), the target unit's excess products (38, -21.9 ps), the reciprocals (3, -7.8 ps) and the delay split's fabric delay (24, -28.1 ps). The levers are the grade's, in its order: SLVT on the cones of those endpoints, sizing, placement of the loop's stages, clock skew only within the port register, SRAM clock lead and phase window rules, and an RTL retiming last, with a reason from the placed paths, as patches in ``eco/drop_fast`` layered on the drop's. The crossings from ``axi_clk`` to ``clk``, among them every write into the profile registers in ``cc_regs``, are a class of their own, read after the tree with their delay cells and the phase window, since their delay cells go in after the tree. The level closed with the first lever: synthesis and the repairs at the grade's period spend 19.2% SLVT in the cones of the 92 endpoints against the drop's 15.4% (runs drop-fast-cones-4 and drop-cones-place), 9.7% over the whole block, and no endpoint fails at placement.

Placement by unit. The level's final layout (run drop-fast-4, drawn in ``runs/cc_engine_drop_fast_units.png`` by ``make drop-fast-unit-picture``) places its units as the grade does: ``cc_update`` in the south band east of the middle (centre 167, 19), ``cc_target`` at the west end of the band (centre 50, 25), the output FIFO at the south-east (214, 29) and the banks' logic under their SRAMs (y 48 to 66). ``cc_pacing`` lies in the middle of the band (84, 33) rather than in the north-east corner, where the grade has it, and ``cc_regs`` under the AXI slave (113, 27). No unit was given a region: the third lever, placement of the loop's stages, was not needed.
