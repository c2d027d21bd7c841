cc_engine interface
===================

cc_engine takes ACK descriptors from the transport engine, keeps a congestion window for every flow and sends one rate update to the transmit scheduler for every ACK that it accepts. Software sets the parameters and initializes flows over AXI4-Lite. This document gives what is seen at the ports and registers. The pipeline, the arithmetic in full and the floorplan are in the cc_engine plan.

Ports
-----

Every input is sampled on the rising edge of its clock. There are no asynchronous inputs.

================  ====  ======  ========  ============================================================
Port              Dir   Width   Clock     Function
================  ====  ======  ========  ============================================================
clk               in    1       .         core clock, 1.0625 GHz
rst_n             in    1       clk       core reset, active low, synchronous
ack_valid         in    1       clk       descriptor valid
ack_ready         out   1       clk       descriptor accepted when high with ack_valid (registered)
ack_desc          in    192     clk       ACK descriptor
rate_valid        out   1       clk       rate update valid (registered)
rate_ready        in    1       clk       scheduler takes the update when high with rate_valid
rate_data         out   64      clk       rate update (registered)
axi_clk           in    1       .         AXI4-Lite clock, clk divided by two, rising edges in phase
axi_rst_n         in    1       axi_clk   AXI4-Lite slave reset, active low, synchronous
axi_awaddr        in    12      axi_clk   write address (byte address, bits [1:0] ignored)
axi_awvalid       in    1       axi_clk
axi_awready       out   1       axi_clk   registered
axi_wdata         in    32      axi_clk
axi_wstrb         in    4       axi_clk   byte enables
axi_wvalid        in    1       axi_clk
axi_wready        out   1       axi_clk   registered
axi_bresp         out   2       axi_clk   OKAY (00) or SLVERR (10)
axi_bvalid        out   1       axi_clk
axi_bready        in    1       axi_clk
axi_araddr        in    12      axi_clk
axi_arvalid       in    1       axi_clk
axi_arready       out   1       axi_clk   registered
axi_rdata         out   32      axi_clk
axi_rresp         out   2       axi_clk   OKAY (00) or SLVERR (10)
axi_rvalid        out   1       axi_clk
axi_rready        in    1       axi_clk
scan_en           in    1       clk       scan shift enable, 0 in functional operation
scan_in           in    16      clk       scan chain inputs
scan_out          out   16      clk       scan chain outputs
================  ====  ======  ========  ============================================================

``axi_clk`` has a rising edge at every other rising edge of ``clk``. The two clocks come from one source and every path between them is synchronous. In scan shift both clock ports run at 100 MHz in phase and ``scan_en`` is 1. After a shift the block's state is undefined until both resets have been applied, as at power-up. The RTL ties ``scan_out`` low, and the chains are stitched during layout.

ACK descriptor
--------------

Timestamps are 32-bit counts of the NIC's 1 ns timestamp clock and wrap at 2^32.

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[10:0]      11     flow handle
[42:11]     32     sent time (local clock)
[74:43]     32     remote receive time (remote clock)
[106:75]    32     remote send time (remote clock)
[138:107]   32     local receive time (local clock)
[146:139]   8      hop count
[162:147]   16     packets acked (0 is legal and gives no increase)
[165:163]   3      traffic class, ignored by the base revision
[166]       1      NACK
[191:167]   25     reserved, ignored
==========  =====  =============================================================

Rate update
-----------

One update leaves for every accepted ACK whose handle is in range and for every flow initialization. Updates leave in the order in which their operations were issued (see Ordering).

==========  =====  =============================================================
Bits        Width  Field
==========  =====  =============================================================
[10:0]      11     flow handle
[34:11]     24     window sent, Q12.12 packets: the smaller of the two windows
[50:35]     16     pacing delay, {exponent[4:0], mantissa[10:0]}, mantissa x 2^exponent ns
[51]        1      paced: the window sent is below 1.0 packet
[52]        1      update from a flow initialization
[53]        1      a decrease was applied to either window
[54]        1      the host window is the smaller (window sent is the host window)
[55]        1      update from a NACK
[63:56]     8      zero
==========  =====  =============================================================

The pacing delay is zero when the paced bit is 0. Bit 54 is 0 when the two windows are equal.

ACK intake
----------

``ack_ready`` is a register. An ACK is accepted on a rising edge of ``clk`` at which ``ack_valid`` and ``ack_ready`` are both high, except at the edge at which ``rst_n`` is first sampled low (see Resets). ``ack_ready`` is low while ``rst_n`` is low, in the cycle after ``rst_n`` rises, during the initialization sweep that follows every reset, and whenever the intake's buffer is full. The intake holds an operation, and the ones behind it, while it would break one of these rules:

* Two operations on one flow are issued at least 10 cycles apart.
* The writes to one bank that are issued and not yet in its SRAM number at most 4.
* The updates that are issued and not yet taken by the scheduler number at most 24.

A descriptor whose handle is 256 x NUM_BANKS or more (1536 or more in the base revision, 1792 or more in the derivative with seven banks) is accepted, counted in ``RANGE_DROPS`` and discarded. It issues no operation and gives no update.

Throughput is one ACK a cycle while ``rate_ready`` is high, ACKs of one flow are at least 10 cycles apart, and each bank gets at most 4 writes in any 22 consecutive issue cycles (for example handles that step through the banks in turn). Latency from the accepting edge to the first edge at which ``rate_valid`` is high is 19 cycles when nothing holds the operation.

Rate output
-----------

``rate_valid`` and ``rate_data`` are registers. An update is taken on a rising edge at which ``rate_valid`` and ``rate_ready`` are both high. While ``rate_ready`` is low the updates wait in a 24-entry FIFO. Every issued operation that produces an update has its entry reserved at issue, so ``rate_ready`` low never stalls the pipeline, only the intake. ``rate_data`` is stable while ``rate_valid`` is high and ``rate_ready`` low.

Window update
-------------

Each flow has a fabric window and a host window (Q12.12 packets, 24 bits). For every ACK with a handle in range, each window is compared with its own target:

* The fabric delay is the round-trip time less the remote host time. Its target is the base target, plus the hop step times the hop count, plus a term that is ``TARGET_ALPHA`` over the fabric window, clamped to ``TARGET_RANGE``.
* The host delay is the remote send time less the remote receive time. Its target is ``HOST_TARGET``.
* A window whose delay is not above its target grows by ``INCREASE_STEP`` times packets acked, over the larger of the window and 1.0 packet.
* A window whose delay is above its target shrinks by the factor ``DECREASE_GAIN`` times the excess over the delay, at most ``DECREASE_CAP``, if no decrease of either window took place in the last round-trip time. Otherwise it is kept.
* A NACK applies the decrease of ``DECREASE_CAP`` to both windows under the same once-per-RTT rule, with the round-trip time stored by the last ACK, and no increase.
* Both windows are then clamped to ``[max(WINDOW_MIN, 1/4096), WINDOW_MAX]``. ``WINDOW_MAX`` applies last and wins over the lower bound.

The window sent is the smaller of the two. When it is below 1.0 packet the flow is paced, and the pacing delay is the round-trip time over the window sent. The exact integer arithmetic, with every width and rounding, is given in the plan's section Arithmetic, and the reference model follows it bit for bit.

Registers
---------

All registers are 32 bits wide and sit in the ``clk`` domain. Every access passes from the AXI4-Lite slave to the ``clk`` domain and back, so each one takes several ``axi_clk`` cycles. Read-write registers honour ``axi_wstrb``. A write to ``FLOW_CMD`` uses the whole word. Unused bits read 0 and ignore writes. Reset values are applied by ``rst_n``.

=======  ================  ====  ==========  ==================================================================
Offset   Name              Type  Reset       Function
=======  ================  ====  ==========  ==================================================================
0x000    ID                RO    0x43430100  block identifier and revision
0x004    CONFIG            RO    see text    [3:0] NUM_BANKS, [15:4] flows (256 x NUM_BANKS)
0x010    FABRIC_BASE       RW    8000        [23:0] fabric base target, ns
0x014    HOP_STEP          RW    500         [15:0] fabric target step per hop, ns
0x018    TARGET_RANGE      RW    10000       [23:0] largest window term of the fabric target, ns
0x01C    TARGET_ALPHA      RW    5000        [23:0] window term numerator, ns x packets
0x020    HOST_TARGET       RW    5000        [23:0] host delay target, ns
0x024    INCREASE_STEP     RW    4096        [15:0] additive increase, Q4.12 packets per packet acked
0x028    DECREASE_GAIN     RW    3277        [11:0] decrease gain, Q0.12
0x02C    DECREASE_CAP      RW    2048        [11:0] largest decrease in one step, Q0.12
0x030    WINDOW_MIN        RW    1           [23:0] smallest window, Q12.12
0x034    WINDOW_MAX        RW    0xFFFFFF    [23:0] largest window, Q12.12
0x038    INIT_WINDOW       RW    40960       [23:0] window given by a flow initialization and by the reset sweep, Q12.12
0x040    FLOW_CMD          RW    0           [10:0] handle, [23:16] hop count, [24] 0 initialize, 1 read
0x044    FLOW_STATE_A_LO   RO    0           state word A [31:0] from the last flow read
0x048    FLOW_STATE_A_HI   RO    0           state word A [63:32]
0x04C    FLOW_STATE_B_LO   RO    0           state word B [31:0]
0x050    FLOW_STATE_B_HI   RO    0           state word B [63:32]
0x060    ACK_COUNT         RO    0           accepted ACKs, every handle, counted at acceptance, wraps
0x064    RANGE_DROPS       RO    0           accepted ACKs whose handle was out of range, counted when the descriptor leaves the intake, wraps
0x068    DECREASES         RO    0           updates with bit 53 set taken by the scheduler, wraps
=======  ================  ====  ==========  ==================================================================

The CONFIG value of the base revision is 0x00006006, and that of the derivative with seven banks 0x00007007.

Responses
~~~~~~~~~

* OKAY for every access to a listed register of the right type.
* SLVERR, with no effect and read data 0, for an unlisted offset, a write to a read-only register, a ``FLOW_CMD`` write whose handle is 256 x NUM_BANKS or more, and every access while the ``clk`` domain is in reset or sweeping (see Resets).

Flow commands
~~~~~~~~~~~~~

A write to ``FLOW_CMD`` issues one operation on the flow into the ACK stream. Its write response comes after the operation has passed the write-back stage, so a read of the ``FLOW_STATE`` registers after an OKAY response of a read command returns that flow's state.

* Initialize: both windows become ``INIT_WINDOW``, the hop count the command's field, the last-decrease time and last RTT 0, the pacing delay 0. It produces a rate update with bit 52 set, the window sent equal to ``INIT_WINDOW``, paced set when ``INIT_WINDOW`` is below 4096, and a pacing delay of 0.
* Read: the flow's state is copied into the ``FLOW_STATE`` registers and written back unchanged. It produces no rate update.

State word A holds the fabric window in [23:0], the host window in [47:24], the hop count of the last ACK in [55:48] and bits [31:24] of the last-decrease time in [63:56]. State word B holds bits [23:0] of the last-decrease time in [23:0], the last RTT (saturated to 24 bits) in [47:24] and the pacing delay of the last update in [63:48].

Transactions
~~~~~~~~~~~~

The slave handles one transaction at a time. Each of the AW, W and AR channels takes one transfer and then keeps its ready low until the master has taken that transaction's response. Outside reset, a channel's ready is high whenever that channel holds no transfer. AW and W may arrive in either order or together. When a complete write (address and data) and a read are both waiting, the write is carried out first. Responses stay valid until the master takes them.

Ordering
--------

Operations take effect in the order in which the intake issues them. ACKs are issued in the order in which they were accepted. A pending flow command is issued before any ACK that is not yet issued, subject to the same hold rules.

============================================  ==================================================================
Requests that meet                            Outcome
============================================  ==================================================================
two ACKs of one flow, any spacing             the later one starts from the state that the earlier one left; an ACK accepted fewer than 10 cycles after the previous issue of its flow is held until the 10th cycle
flow initialization and ACKs of that flow     the update with bit 52 marks the point; ACKs before it act on the old state, ACKs after it on the initialized state. The command's place among ACKs accepted while it is pending is free
flow read and ACKs of that flow               the read returns the state after every operation issued before it. Its place among ACKs accepted while it is pending is free
parameter write and ACKs                      an ACK uses the parameter values at its issue. The change takes effect between the write's AW and W handshakes and its write response, so in the rate stream there is exactly one point at which the new value starts to apply
a read of a row and a queued write to it      the read returns the queued data (the bank forwards its newest queued write)
two writes to one bank                        written in issue order
ACK with a handle out of range                consumed and counted, no update, no state change
flow command with a handle out of range       SLVERR, no operation
============================================  ==================================================================

Resets
------

The two resets are independent. Either may be asserted alone, at any time, for one cycle of its own clock or more.

``rst_n`` (clk domain)

* The cycle in which ``rst_n`` is first sampled low, at edge L: ``ack_ready`` falls at that edge, so the ACK offered in that cycle is not accepted. ACKs accepted earlier and still in the pipeline or the rate FIFO are dropped. ``rate_valid`` falls one cycle later. The update shown at edge L + 1 is the next in order, which may be one not shown at L, and it may be taken there. No update appears after L + 1.
* While ``rst_n`` is low and one cycle after: every ``clk``-domain register returns to its reset value, parameters included.
* After that: the initialization sweep writes the reset value of every flow (both windows ``INIT_WINDOW``'s reset value 40960, all other fields 0) into every row of every bank in 256 cycles. ``ack_ready`` rises in the cycle after the sweep ends. When ``rst_n`` is first sampled low at edge L and high again at edge L + n, ``ack_ready`` is first sampled high at edge L + n + 258. A one-cycle ``rst_n`` pulse gives the same sequence.
* An AXI access that reaches the ``clk`` domain while it is in reset or sweeping completes with SLVERR and has no effect. So does one that was handed over and not yet answered when ``rst_n`` fell. An access answered before that completes normally. With the edges L and L + n of the item above, an access whose handshake is at an edge from L to L + n + 253 completes with SLVERR, one whose handshake is at L + n + 254 or later is carried out, and so one at L + n + 258 or later, from which ``ack_ready`` is high, is carried out normally.
* An access that the slave accepts while an earlier response waits is handed to the ``clk`` domain when the master takes that response, and the reset rules apply from then.
* A flow initialization that was issued before ``rst_n`` fell and is answered SLVERR may still have sent its rate update (bit 52), because the update can leave the FIFO before the answer is launched. The flow state is the sweep's in either case, and the scheduler must take the reset as re-initializing every flow.

``axi_rst_n`` (axi_clk domain)

* Clears the AXI4-Lite slave only. Any response in progress is lost. Parameters and flow state are kept.
* A request already handed to the ``clk`` domain completes there, and its response is discarded. ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low after the reset until that request has finished, and otherwise are first sampled high at the second ``axi_clk`` edge after the first edge that samples ``axi_rst_n`` high.
* An access offered in the cycle in which ``axi_rst_n`` is first sampled low is not accepted.

Counters keep counting through ``axi_rst_n`` and return to 0 on ``rst_n``.

Final RTL drop
--------------

The final RTL drop has the same ports, descriptor, rate update, ordering and resets as the base revision, with the changes in this section. It adds eight traffic-class profiles, each holding the parameters of the window update that vary by class.

Traffic class
~~~~~~~~~~~~~

``ack_desc[165:163]`` is the ACK's traffic class, 0 to 7. It selects the profile whose parameters the ACK's update uses: the base target and hop step of the fabric target, the increase step, and the decrease gain and cap of both windows. ``HOST_TARGET``, ``TARGET_RANGE``, ``TARGET_ALPHA``, ``WINDOW_MIN``, ``WINDOW_MAX`` and ``INIT_WINDOW`` stay global. The class has no other effect: hold rules, ordering, forwarding and latency are those of the base, and a flow's ACKs may change class from one to the next. The rate update carries no class.

Register map of the drop
~~~~~~~~~~~~~~~~~~~~~~~~

The drop's register map is the base's, with the changes below. Profile ``p`` (0 to 7) occupies the 32 bytes from ``0x100 + 0x20 x p``:

=============  =====================  ====  ==========  ================================================================
Offset         Name                   Type  Reset       Function
=============  =====================  ====  ==========  ================================================================
+0x00          PROFILE_BASE_TARGET    RW    8000        [23:0] fabric base target, ns
+0x04          PROFILE_HOP_STEP       RW    500         [15:0] fabric target step per hop, ns
+0x08          PROFILE_INCREASE_STEP  RW    4096        [15:0] additive increase, Q4.12 packets per packet acked
+0x0C          PROFILE_DECREASE_GAIN  RW    3277        [11:0] decrease gain, Q0.12
+0x10          PROFILE_DECREASE_CAP   RW    2048        [11:0] largest decrease in one step, Q0.12
+0x14 to 0x1C  .                      .     .           not decoded
=============  =====================  ====  ==========  ================================================================

Profile 0 is at 0x100 to 0x110 and profile 7 at 0x1E0 to 0x1F0. The profile registers honour ``axi_wstrb`` and follow every rule of the base's read-write parameter registers. A write to a base offset with some byte strobes low merges the enabled bytes into each profile's own value.

The other changes:

=======  ==============  ====  ==========  ==================================================================
Offset   Name            Type  Reset       Function in the drop
=======  ==============  ====  ==========  ==================================================================
0x000    ID              RO    0x43430200  block identifier and revision
0x004    CONFIG          RO    see text    [3:0] NUM_BANKS, [15:4] flows, [19:16] profiles (8)
0x010    FABRIC_BASE     RW    8000        write: BASE_TARGET of all eight profiles; read: profile 0's
0x014    HOP_STEP        RW    500         write: HOP_STEP of all eight profiles; read: profile 0's
0x024    INCREASE_STEP   RW    4096        write: INCREASE_STEP of all eight profiles; read: profile 0's
0x028    DECREASE_GAIN   RW    3277        write: DECREASE_GAIN of all eight profiles; read: profile 0's
0x02C    DECREASE_CAP    RW    2048        write: DECREASE_CAP of all eight profiles; read: profile 0's
=======  ==============  ====  ==========  ==================================================================

The CONFIG value of the drop is 0x00086006. In the base, bits [19:16] read 0, so software tells the revisions apart by CONFIG or ID. Every other offset that the base lists keeps its function. Every offset that neither the base's map nor the profiles list, including +0x14 to +0x1C of each profile and everything from 0x200, answers SLVERR with no effect and read data 0, as in the base.

Because every profile resets to the base's reset values, and a write to a base offset reaches every profile, software written for the base revision sees the drop behave exactly as the base, for every class. A profile written through its own offsets differs from the others until the next write to the base offset of that parameter with every byte strobe high.

Profile accesses
~~~~~~~~~~~~~~~~

A write to a profile register, or to a base offset that reaches all profiles, is a parameter write under the base's rule: it holds the intake until every issued operation has left the loop, takes effect, and then issue resumes. An ACK uses the values of its own profile at its issue, from the first parameter it uses to the last, so in the rate stream of each class there is exactly one point at which the new value starts to apply. A read of a profile register does not hold the intake.

========================================================  ==================================================================
Requests that meet                                        Outcome
========================================================  ==================================================================
profile write and ACKs of that class                      the ACKs issued before the write takes effect use the old value, those issued after it the new one. The change takes effect between the write's AW and W handshakes and its write response, as for the base's parameters, and the write's place among ACKs accepted while it is pending is free
profile write and ACKs of other classes                   no effect on them, beyond the hold of the intake
write to a base offset that reaches all profiles          as a profile write, for every class at once
profile read and a pending profile write                  the slave handles one transaction at a time, so the read returns the value before or after the write in the order the slave took them
one flow's ACKs changing class                            each ACK uses its own class's profile, and starts from the state that the previous ACK of the flow left
========================================================  ==================================================================

Resets are as in the base. ``rst_n`` returns every profile to its reset values. A profile access that reaches the ``clk`` domain while it is in reset or sweeping, or that was handed over and not yet answered when ``rst_n`` fell, completes with SLVERR and has no effect. A profile write handed over before ``axi_rst_n`` completes in the ``clk`` domain and takes effect, and its response is discarded. An access offered in the first cycle after the sweep ends is carried out normally.

Rehearsal change
----------------

The rehearsal change rehearses the metal-only ECO path on the final RTL drop with one change of the kind that the approval of the drop's profile register map could bring. No customer asked for it, and it ships in no revision. It is implemented on the drop's routed layout with spare cells only. The ports, descriptor, rate update, ordering, resets and every register not listed here are those of the drop.

Register map of the rehearsal change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The profile window moves from 0x100 to 0x200. Profile ``p`` (0 to 7) occupies the 32 bytes from ``0x200 + 0x20 x p``, with the fields of the drop's profile table at the same offsets inside it, so profile 0 is at 0x200 to 0x210 and profile 7 at 0x2E0 to 0x2F0. A new read-only register holds the profile status.

==================  ==============  ====  =====  ==================================================================
Offset              Name            Type  Reset  Function in the rehearsal change
==================  ==============  ====  =====  ==================================================================
0x070               PROFILE_STATUS  RO    0      [2:0] profile of the last write through a profile's own offsets that took effect in the ``clk`` domain, [8] set by the first such write after ``rst_n`` and held until ``rst_n``
0x100 to 0x1FC      .               .     .      not decoded
0x200 + 0x20 x p    profile ``p``   RW    .      the drop's profile registers, +0x00 BASE_TARGET to +0x10 DECREASE_CAP, +0x14 to +0x1C not decoded
==================  ==============  ====  =====  ==================================================================

Offsets 0x100 to 0x1FF answer SLVERR with no effect and read data 0, as every undecoded offset does. ID stays 0x43430200 and CONFIG 0x00086006, so software cannot tell the rehearsal change from the drop by them. A change that shipped would also change the revision in ID. The rehearsal leaves ID as the drop's so that its patch stays minimal.

Profile status
~~~~~~~~~~~~~~

``PROFILE_STATUS`` takes its new value at the edge at which the written profile register takes its own, so a read issued after the write's response returns it. A write counts once it takes effect, even when all its byte enables are low, and even when ``axi_rst_n`` discards its response. The status is left as it is by:

* a write to a base offset that reaches all profiles (``FABRIC_BASE``, ``HOP_STEP``, ``INCREASE_STEP``, ``DECREASE_GAIN``, ``DECREASE_CAP``);
* every write answered SLVERR, at an undecoded offset (0x100 to 0x1FF, +0x14 to +0x1C of a profile) or refused while the ``clk`` domain is in reset or sweeping;
* a write to ``PROFILE_STATUS``, which answers SLVERR with no effect, as a write to every read-only register does.

``rst_n`` returns the status to 0 with every other ``clk``-domain register. ``axi_rst_n`` leaves it as it is.

========================================================  ==================================================================
Requests that meet                                        Outcome
========================================================  ==================================================================
profile write and a read of ``PROFILE_STATUS``            the slave handles one transaction at a time, so the read returns the status before or after the write in the order the slave took them
profile write and ``rst_n``                               as for the profile register. A write that takes effect before the reset is cleared by it, and a write answered SLVERR leaves the status at 0
profile write handed over before ``axi_rst_n``            the write completes in the ``clk`` domain and sets the status, and its response is discarded
read of ``PROFILE_STATUS`` and ``rst_n``                  a read answered before the reset takes effect returns the status from before it, one answered after the sweep returns 0 or the status of a write made after the sweep
========================================================  ==================================================================
