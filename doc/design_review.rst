Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through it. Each fault below was shown with a failing case. The plan was corrected as listed, and each entry names the test or run that covers it. Bench runs are named by their plusargs (see the cc_engine testbench in tb/).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Same-flow ACKs 13 to 16 cycles apart. The earlier update has left the loop but has not reached its bank queue when the later one compares the queue, and it had also left the forwarding buffer. The later ACK starts from stale state, and a second decrease within one RTT follows.
     - high
     - The central forwarding buffer is the post-loop pipeline from cycle 14 to 21, so an update stays visible until three cycles after it enters its bank queue. The youngest match wins.
     - Bench run with same-flow spacings 10 to 20 against the model; the bank pipeline model.
   * - R2
     - A burst of ACKs to one bank, one a cycle. Reads win the port, write-backs arrive one a cycle, and a late "queue nearly full" signal lets a fifth write into a 4-entry queue. An update is lost.
     - high
     - The intake counts the writes to each bank that are issued and not yet in the SRAM, from its own issue history, and holds an operation while its bank has 4.
     - Bench runs of a 40-ACK burst to one bank and of random-bank traffic with every flow's final state read back; the bank pipeline model; an RTL assertion on queue overflow.
   * - R3
     - Sustained ACKs with the scheduler always ready. A FIFO entry reserved at acceptance returns to the intake about 23 cycles later, so N entries give N/23 ACKs a cycle and 16 give 0.70.
     - medium
     - The rate FIFO has 24 entries, counted in the cell estimate.
     - The workload run's figure acks_per_cycle (limit 1.0); a run with rate_ready low for 100 cycles in mid-traffic.
   * - R4
     - A flow initialization between two ACKs of that flow. The later ACK forwards the earlier ACK's result built on the old state, or the earlier write-back erases the initialization.
     - high
     - A flow initialization is a pipeline operation issued in order with ACKs under the same-flow hold, and its loop stage replaces the state. The order is stated in the interface document.
     - Bench run of initializations interleaved with ACKs of the same flow at spacings 0 to 20; the flow operations model.
   * - R5
     - RTT 20,000 ns at W = 0.25 needs 80,000 ns of pacing, over a 16-bit integer field. At W = 0.01 the delay is 30 times too short.
     - medium
     - The pacing delay is a floating-point value in state word B and in the rate update (see S2 for its final format).
     - Bench cases at the smallest window and the largest RTT against the model.
   * - R6
     - The clk domain cannot tell which clk edge is an axi_clk edge. A one-cycle response falls between two axi_clk samples, or a one-axi-cycle request is seen twice. A clk-domain phase register inverts when rst_n is released on an odd edge.
     - medium
     - The phase comes from a toggle register in the axi_clk domain. clk-domain values are launched in the cycle that ends on an axi_clk edge and hold two cycles. Requests are four-phase levels.
     - Bench runs with rst_n released on both axi_clk phases during AXI traffic; assertions in the register block.
   * - R7
     - (a) An ACK offered in the first cycle of rst_n is accepted on the edge that clears the pipeline. (b) An AXI request handed to the clk domain before rst_n is lost, and no response comes. (c) After a short axi_rst_n, an old write's completion answers a new write.
     - high
     - Ready registers clear from the raw reset and its registered copy. A pending request answers SLVERR when the clk domain enters reset. After axi_rst_n the slave accepts nothing until no request is pending, and discards that response.
     - Bench runs of each reset alone in mid-traffic with accesses in the cycle before, at and after each reset edge.
   * - R8
     - A flow initialization of handle 1536 decodes to row 256, truncated to row 0, and overwrites flow 0.
     - medium
     - Handles are checked against 256 x NUM_BANKS. A command answers SLVERR and writes nothing. An ACK is consumed and counted.
     - Bench cases for handles 1535, 1536 and 2047 by ACK and by initialization.
   * - R9
     - The core was sized from the netlist before scan insertion and routing growth. A 230 x 115 um outline lands at 59 to 68% for the base. The SRAM row left 4.9 um per pin channel, and seven banks did not fit.
     - high
     - Utilization is measured on the final layout. The trial core is sized from the scan netlist times the expected growth, and the outline is fixed at RTL freeze from the first routed area. Pin channels are about 2 um, with SRAM pins escaping to M5 to M7 over the macros.
     - Trial global route of the SRAM row with no overflow; the utilization check on every routed run.
   * - R10
     - Pacing needs 4 cycles, not 3, so rate_valid came at cycle 20 with nothing spare.
     - medium
     - The SRAM address is driven straight from the decode stage, the loop runs in cycles 4 to 13, pacing in 14 to 17, and the output register is the FIFO head. rate_valid is sampled high at the 19th edge.
     - The workload run's figure latency_cycles (limit 20).
   * - R11
     - A 30 to 50 ps SRAM clock lead at SS shrinks to 15 to 25 ps at FF, where 55 ps of derated hold plus 8 ps uncertainty leaves all 888 SRAM inputs short: thousands of hold buffers.
     - medium
     - The SRAM clock pins lead their input registers by at least 50 ps at FF, about 100 ps at SS, and the bank strips keep room for the remaining hold buffers.
     - Clock-tree run with the SRAM clock arrivals and the hold-buffer count at FF and SS.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A paced flow at W = 1/256 with one packet acked below target gains step x 1 / (1/256) = 256 packets, and pacing stops. At W = 1/4096 the window saturates.
     - high
     - The increase divides by the larger of W and 1.0, so a paced flow gains the step times packets acked.
     - Bench cases of the increase just below and above W = 1.0 against the model.
   * - S2
     - A 4-bit exponent and 12-bit mantissa reach at most 134 ms, but RTT 100 us at W = 1/4096 needs 409.6 ms, and the longest RTT over the smallest window needs 2^36 ns.
     - medium
     - The pacing delay is a 5-bit exponent and an 11-bit mantissa in ns, which holds 2^36 ns without saturation.
     - Bench cases at the smallest window with RTTs of 100 us, 1 ms and the largest, against the model.
   * - S3
     - With a 24-bit last-decrease time, a flow whose RTT reaches 17 ms is almost never decreased again, and a paced flow whose ACKs come 16.8 ms apart sees elapsed time of about 16 us and is refused.
     - high
     - The last-decrease time is kept at 32 bits (the upper 8 bits in state word A) and compared with the unsaturated 32-bit RTT.
     - Bench cases with RTT above 2^24 ns and with ACKs 2^24 ns apart.
   * - S4
     - The NACK bit had no defined effect, so a NACK below target raised the window.
     - medium
     - A NACK never increases. It applies the capped decrease to both windows under the once-per-RTT rule, timed with the stored last RTT, and keeps the last RTT.
     - Bench cases of NACKs below and above target, inside and outside one RTT.
   * - S5
     - A one-cycle rst_n pulse: the ready register, cleared by the raw reset, loads 1 on the edge at which the rest of the domain resets and the sweep starts, and an ACK is accepted during the sweep.
     - high
     - Ready registers are cleared while either the raw reset or its registered copy is low, in both domains, and ack_ready stays low until the sweep ends.
     - Bench run with one-cycle rst_n and axi_rst_n pulses in mid-traffic.

Protocol models
---------------

The bank pipeline and flow operations models were run against the corrected plan. Their results changed the architecture, and each change is listed here with its case.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A flow initialization reaches the FIFO head at the edge at which rst_n is first sampled low. The scheduler takes its update one cycle later, while the acknowledge is cleared by the reset, so software gets SLVERR for an initialization that the scheduler has seen.
     - low
     - The interface allows it: an initialization answered SLVERR because of rst_n may have sent its update, and the flow state is the sweep's in either case.
     - Flow operations model, and its variant that forbids the update, which must fail; bench cases F1a to F1d of the protocol models document.
   * - M1
     - A forwarding buffer over cycles 14 to 21 holds an eighth entry that no operation can match, because one 17 cycles behind its predecessor already finds it in the bank in its cycle 2.
     - low
     - The buffer covers cycles 14 to 20. A buffer ending at cycle 19 gives a stale read in the model.
     - Bank pipeline model and its variants; bench run with same-flow spacings 10 to 20.
   * - M2
     - A 4-entry write-back queue never holds more than 2 writes under the hold at 4 pending writes, so half of each bank's queue registers serve nothing.
     - low
     - The queue has 2 entries. With a write limit of 5 the model overflows it.
     - Bank pipeline model and its variants; the queue-overflow assertion in the bank RTL under the 40-ACK burst.

Final RTL drop
--------------

The plan of the final RTL drop was reviewed before its RTL in the same way, from the requirements and the plan alone, working cases through the class select, the loop, the resets, the register map and the area and timing budgets. The area estimate (53 to 55% after the kit's growth) and the select's place outside the loop's recurrence held. Three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The base's cycle table said the per-ACK terms finish in cycle 3, while the drop's select table put the gain's first use in cycle 3 and the increase step's in cycle 4. Had the terms been formed one cycle earlier than the select table assumed, an ACK issued one cycle after an ACK of another class would take that ACK's increase step and gain. Equal profiles hide it.
     - high
     - The plan gives the cycle of every per-ACK term as the pipeline has it (target 1, gain 3, products and increase 4 and 5), and each select is made in the cycle before its use from the class of the operation in that cycle.
     - Drop bench: the workload run with eight different profiles and the class changing on back-to-back ACKs, the arithmetic run over every profile, all against the model; the drop's mutants.
   * - D2
     - A profile write that lands at the edge at which the first held ACK is issued. The ACK's cycle-0 select captures the old base target and hop step at that edge, and its later selects read the new gain, increase step and cap. With base software writing FABRIC_BASE, the drop would differ from the base.
     - medium
     - The plan states the rule for the drop: the edge at which a parameter takes its new value is never an issue edge, and the first operation after the write issues at a later edge. The RTL asserts it.
     - Drop bench: profile writes, through a profile offset and through a base offset, with an ACK of the written class held behind each, against the model; the RTL assertion in every run.
   * - D3
     - The drop's ordering table said that ACKs issued before a profile write completes use the old value. The base applies a parameter before the write response, so ACKs issued between the change and BVALID use the new value, and a bench reading "completes" as the response would flag correct behaviour.
     - low
     - The table says "before the write takes effect" and gives the window in which the change can land, as the base's table does.
     - Drop bench: mid-traffic profile writes checked against the model at the issue of each ACK.

Release 1.1 and the rehearsal change
------------------------------------

The rehearsal change's register map and the plan's sections on spare cells and the phase window were reviewed after they were written and before the release run, in the same way. The reviewer worked writes to the old window, to the undecoded slots and to 0x070, broadcast writes, writes with no byte enabled, status reads against profile writes in both orders, accesses around both resets and the decode with address bits 8 and 9 exchanged, and recomputed the spare counts, area and distances and the uncertainty of the crossing checks. These held. Two faults were shown. The rehearsal's RTL and bench were written before this review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Rehearsal change: ``PROFILE_STATUS`` was defined by the last profile write answered OKAY, while the ordering table said that a profile write handed over before ``axi_rst_n`` still sets it. A write to profile 3 answered OKAY, then a write to profile 5 whose response ``axi_rst_n`` discards: the definition gave 3 and the table 5.
     - medium
     - The status follows the last profile write that took effect in the ``clk`` domain, whether or not its response was discarded, as the RTL and the model do.
     - Rehearsal bench: profile writes at each offset around both edges of ``axi_rst_n``, each followed by a read of ``PROFILE_STATUS`` against the model, which keeps every write that took effect.
   * - V2
     - Release 1.1: the plan's Scan section still gave the chain lengths of release 1.0 (708 or 709, 750 or 751), while the spare flops join the chains (712 or 713, 754 or 755). A scan check written from the plan would fail on both final layouts.
     - low
     - The Scan section gives the lengths of both releases with their runs.
     - The scan shift check on both final layouts of release 1.1, against the order traced on each.

Speed grade and the review of release 1.1
-----------------------------------------

The plan's section Speed grade at 1.125 GHz and its draft limits were reviewed before the grade was laid out, against the budgets, at the mode changes and in ordinary operation. No high-severity fault was found. Release 1.1 itself was reviewed after its release run, with two findings (V3 and V4).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft limits charged each SRAM 3 mW, its power at 1.0625 GHz. Scaled to 1.125 GHz the charge is about 3.18 mW, 38.1 mW for the twelve rather than 36 mW, on top of the power of the SRAM's Liberty view, so the IR drop check and the power comparison with the base ran 2.1 mW light at the SRAM row, where both worst IR points lie.
     - medium
     - The grade's limits charge 3.18 mW a SRAM, the 3 mW scaled with the clock.
     - The grade's sign-off power and IR figures beside the base's (runs/speed_grade.rst; runs fast-signoff-3 and release-1.2-fast).
   * - G2
     - Utilization was left as measured, so the grade's floorplan check had no band, and "no padding" read literally would drop the cell padding that cleared the base's two M2 edges over capacity in bank 4's strip, where upsized cells add pin density.
     - medium
     - The grade holds the base's 50% and band in the base's floorplan, with its spare plan, padding and routing adjustments. Nothing is added to reach a size and no function is removed.
     - The project's floorplan check and the global route's overflow after the tree, on the grade's layout (runs fast-3 and release-1.2-fast).
   * - G3
     - A testbench that built ``axi_clk`` from a constant would run it 5.9% off the grade's 1,777.778 ps, and the bench and power checks would fail at the grade. The bench derives both clocks from the ``clk`` period that it is given.
     - medium
     - The grade has its own design file with 0.888889 and 1.777778 ns.
     - Sign-off's bench and power checks on the grade (runs fast-signoff-3 and release-1.2-fast).
   * - G4
     - The plan said every endpoint within 52 ps of critical fails. Those failing are the ``clk`` endpoints with under 52.3 ps of slack. As worded, the set took in the crossing paths from ``axi_clk`` to ``clk``, whose hold at FF carries the 30 ps phase window and would narrow under faster cells.
     - medium
     - The set is restated as the ``clk`` endpoints with under 52.3 ps of slack, and the crossing paths keep the release 1.1 delay cells and their rule.
     - The project's clock report on the grade's final layout: the phase window of at least 30 ps each way at every corner (runs fast-signoff-3 and release-1.2-fast).
   * - V3
     - Release 1.1: the equivalence check of the rehearsal's patched netlist before routing ended undecided twice, because the four new registers sit in spare flops whose names match no RTL register. A metal-only procedure handed to integrators needs a proof that decides before routing.
     - medium
     - The first stage of the metal-only ECO knows which spare takes which RTL register, and the check is given that correspondence.
     - ``make rehearsal-equiv`` on the rehearsal's patched netlist (runs rehearsal-equiv-1 and rehearsal-equiv-2, runs/rehearsal_eco.rst).
   * - V4
     - Release 1.1: the clock report read the phase allowance from ``constraints/flow.sdc`` by its path, not from the constraints that it times. With the grade's second set of constraints it would read the base's allowance.
     - low
     - The report takes the allowance from the constraints that it times and fails when the timer applies another figure between the clocks.
     - The clock report on the grade's final layout, and on ``tests/cases/clock_report_phase_mismatch.sdc``, where it fails.

Seven-bank derivative and the review of release 1.2
---------------------------------------------------

The plan's section Derivative with seven banks and its draft limits were reviewed before the derivative was laid out, in ordinary operation, at limits, errors and mode changes, and against the budgets. The bank decode, the range compare, the configuration register, the pending-write bound, the outline arithmetic and the cell ceiling held at seven banks. The three faults lie in the floorplan. Release 1.2 itself was reviewed after its release run, with one finding (V5).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With the row centred in the derivative's core, bank 5's channel ends on bank 6's pair abutting the row, so its mouth and its 128 read-data pins are closed and its wires must climb over the SRAMs. Aligning bank 6 under bank 5 joins both channels into one slot with one opening, and bank 6's own channel opens away from its strip. The mirror image does the same to bank 0.
     - high
     - The row is flush with one core edge and bank 6's pair stands on the other, a band of cell rows below the row, flipped north-south so that its channel opens into the band, into which bank 5's channel opens too. An arrangement is kept only after a trial global route with no overflow at any channel mouth.
     - Trial global routes of both arrangements with the usage at each channel mouth (runs 7bank-trial-2, 7bank-2 and 7bank-west-2 in runs/derivative_7bank.rst), and the project's floorplan check on the arrangement, which fails on ``tests/cases/check_floorplan_7bank_closed.def``.
   * - B2
     - The base's spare grid over the rows' bounding box puts four group centres inside bank 6's pair, beyond the spare script's search, so it stops, and leaves a row corner under the pair 19.5 um from the nearest group.
     - medium
     - Group centres are placed on the rows as they lie around the SRAMs, and the spread targets are checked on the derivative's floorplan before the count is fixed.
     - The project's spare check on the derivative's placed and final layouts (runs 7bank-trial-2 and 7bank-3).
   * - B3
     - The plan's list of placed units left out ``cc_update`` (6,058 cells in the base, under bank 5's pair, where bank 6 stands in the derivative) and ``cc_out_fifo`` (2,721 cells), so the largest loop unit would be pushed out of its area with no planned place.
     - medium
     - ``cc_update`` is planned beside the loop registers in the middle of the south band and ``cc_out_fifo`` under the rate pins, and both are in the table of the plan against the layout.
     - The unit picture of the derivative's final layout and its table against the plan (the plan, section Derivative with seven banks; run 7bank-3).
   * - V5
     - Release 1.2: the pre-route equivalence check of a metal-only patch passed on the rehearsal, but both of its bad inputs ended undecided at the 1,200 s budget. That shows the check cannot pass those patches, not that it can find a wrong one.
     - medium
     - The undecided runs' reports are read for what stays unproven, and a bad input as shallow as the patch allows is added: the patch gate that clears the error on a status read takes the read in place of its complement. If no bad input can be decided, the reason is given from the reports and the check's limit stands in the integration notes.
     - ``make rehearsal-equiv`` on ``tests/cases/rehearsal_equiv_error_inverted.patch`` and again on the earlier bad inputs, with reset and hint trials (runs rehearsal-equiv-bad-2b, rehearsal-equiv-bad-3 and rehearsal-equiv-trial-3 to -trial-6, runs/rehearsal_eco.rst). None was decided: once a fault is in, the hints from the rehearsal's synthesis decide no compare point, and a reset of two named clocks counts no tick, so a difference found is qualified by clocks out of step and not reported. The limit stands in the integration notes.

Wide derivative and the review of release 1.3
---------------------------------------------

The plan's section Derivative with one wide SRAM a bank was reviewed before the derivative was laid out, against the macro's pin map, the outline and the shared scripts. The cycle table, the row layout of the two states and the power charge held. The three faults lie in the clock, the floorplan and the scripts that the levels share. Release 1.3 itself was reviewed after its release run, with six findings (E1 to E6).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W2-1
     - The base's clock script sets each SRAM's clock buffer 3 um below the macro, under its clock pin. The wide macro's clock pin is 83.6 um above its bottom, so the buffer would drive 86.6 um of wire instead of 44.7 um, about 30 ps more at FF, and every SRAM clock lead, 51.8 to 65.8 ps at FF in the base, would fall under the 50 ps rule, with the same hold lost at every SRAM input.
     - high
     - Each SRAM's clock buffer stands in its bank's column beside the clock pin, level with it, so that the climb is a tree wire on the buffer's input side (``SRAM_CLOCK_BUFFER`` beside).
     - The clock report on each arrangement's first tree (runs wide-cts-1 and, with every SRAM on the root, wide-cts-2): least lead at FF 87.8 ps (comb) and 88.6 ps (back to back), no hold buffer on an SRAM input, as in the base; and on the final layout (run wide-7, runs/derivative_wide.rst).
   * - W2-2
     - An arrangement with the macros at both ends leaves bank columns of about 10 um between macros. After the 1 um row cut at each side the pieces are 8 um, under the 14 um minimum, so four banks have no rows beside their pins, and even kept, 588 um2 of rows for about 520 um2 of bank logic would push about 40% of each bank out.
     - high
     - Every bank column is at least 16 um wide. The arrangements taken to placement are the comb and banks back to back with pins outward, sharing a column of at least 32 um between neighbouring pairs and 16 um at the core edges.
     - The column report (``make wide-bank-columns``) on both placements before the trial route (runs bank-columns-wide-comb-1 and bank-columns-wide-back-to-back-1) and on the final placement (run wide-7, every bank's registers in its own column), and the floorplan check's wide rules, which fail on ``tests/cases/check_floorplan_wide_facing.def``.
   * - W2-3
     - The plan changed only the SRAM wrapper and the macro name. The simulations would then run the kit's fakeram_256x128 model, which ORs each write into the old word (a window swept to 0xA000 and cut to 0x9000 reads back 0xB000), the macro placement stops on a bank without two SRAMs, the power grid straps only fakeram_256x64, and the clock report expects two SRAMs a bank.
     - medium
     - The project's own model of fakeram_256x128, in which a write replaces the word, with a bench run on the kit's model that must fail. The SRAM master and the SRAMs a bank are settings of the shared scripts, with defaults that leave the released levels byte for byte.
     - The bench on the RTL and the netlists with the project's model (runs wide-function-1 and wide-signoff-2), ``make wide-kit-model`` (runs wide-kit-model-1 and -2), and the byte comparison of the released levels' final DEFs in the release build (runs/release_1_4.rst).
   * - E1
     - Release 1.3: the seven-bank record compared its power with the base's "in the same number of cycles" and put 6 mW of the difference on two further SRAMs at 3 mW each, but the energies over the powers give workload times of 4,059 and 4,132 ns, and each SRAM draws 6.0 mW at the workload.
     - medium
     - The record gives sign-off's breakdown (SRAMs, clock, registers, combinational, leakage, workload time, energy) beside the base's, with the cause of the longer workload run.
     - Runs release-1.3-base and 7bank-signoff-2 in runs/derivative_7bank.rst and the integration notes; the wide derivative's breakdown in runs/derivative_wide.rst.
   * - E2
     - Release 1.3: the seven-bank layout held 1,104 hold buffers after the tree against the speed grade's 602 at the same margin, and they had doubled between runs 7bank-1 and 7bank-2 with the outline 0.4 um larger, with no cause in the record.
     - medium
     - The hold buffers are classed by path, the cause (SRAM clock taps on one branch of the longer tree) is removed by clocking every SRAM from the root, and the derivative is laid out and signed off again.
     - ``make hold-classes`` (runs hold-classes-7bank-1, hold-classes-fast-1, hold-classes-7bank-2), run e2-trial-1, the new layout 7bank-4 and its sign-off 7bank-signoff-3 (runs/derivative_7bank.rst).
   * - E3
     - Release 1.3: the seven-bank unit picture counted and coloured bank 6 under the legend "cc_bank 0, 2, 4".
     - low
     - Each colour's legend names every bank that it holds.
     - The unit pictures of the base and the seven-bank derivative drawn again (runs units-base-e3, units-7bank-e3 and the one of 7bank-4).
   * - E4
     - Release 1.3: in the release build the lock check was not applicable in three release runs, because the locked files were not where sign-off looks when they started.
     - medium
     - The release build is made where the lock check applies.
     - The release 1.4 record, with the lock item of every release run (runs/release_1_4.rst).
   * - E5
     - The usage map derived the channel-mouth boxes from the DEF with the SRAM size typed in, while the floorplan check derived them from the DEF and the LEF, so one geometry was stated twice, once in a check.
     - low
     - One module (``scripts/sram_floorplan.py``) gives the SRAM boxes, pin edges, channels, mouths and column feet to the floorplan check, the usage map and the column report.
     - The seven-bank usage table byte for byte as recorded (run congestion-7bank-e5), and the wide derivative's column feet in its map (run wide-7).
   * - E6
     - The pre-route equivalence check of a metal-only patch had decided none of its three bad inputs, and its reports said that a reset of several ticks is counted only where one clock drives every register.
     - medium
     - The check is run with ``axi_clk`` tied to ``clk`` on both sides, and the verification document states whether a pass under that tie proves a patch.
     - Runs rehearsal-equiv-tie-1 and rehearsal-equiv-tie-bad-1 to -3 (runs/rehearsal_eco.rst): the tied check passes the patch and finds a difference on all three bad inputs, but its pass pairs no register one to one and cannot see a register's clock, so it proves no patch under the block's clocks. The check keeps its two clocks and the limit stays listed.

Speed grade of the final RTL drop and the review of release 1.4
---------------------------------------------------------------

The plan's section Speed grade of the final RTL drop and its draft limits were reviewed before the level was laid out, against the drop's spare plan, its timing classes and the utilization budget. The clocks, the port budgets, the SRAM charge and the slot held. The three faults lie in the floorplan and the timing plan (DF1 to DF3). Release 1.4 itself was reviewed after its release run, with three findings (F1 to F3).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DF1
     - The draft gave the level "the drop's 60 groups" of spares. The base, the drop and the grade carry 40 groups of 1,000 cells (107.3 um2, 0.67 points of utilization); 60 is the wide derivative's column grid. Twenty more groups would add about 40 um2 and 20 spare flops to the chains, put the draft's own 53.3% estimate at the top of its band, and the level's spares would no longer match the drop's for a metal-only change of the profile register map.
     - high
     - The drop's 40 groups on its grid, checked at 17 um and 13 um over the registers.
     - The project's spare check on the level's placed and final layouts of run drop-fast-4: 40 groups, worst 15.94 um over the rows and 12.23 um over the registers, the same 40 groups and distances as the drop's placed and final layouts (runs spares-drop-fast-4 and spares-drop; runs/drop_speed_grade.rst).
   * - DF2
     - The draft filed the drop's profile register writes under ``axi_clk`` paths (104.6 ps lost) and read them at placement. The profile registers sit in ``cc_regs`` in the ``clk`` domain, so those writes are ``axi_clk`` to ``clk`` crossings timed at one ``clk`` period, which lose 52.3 ps, and their delay cells go in after the tree, so a reading at placement sees neither the loss nor the squeeze between setup and hold.
     - medium
     - The crossings are a class of their own, read after the tree with their delay cells and the phase window; the delay cells stay; clock skew is bounded by the phase window as well.
     - The path classes after the tree (``make drop-fast-path-classes`` on the tree's database, runs classes-cts-drop-fast-2 and classes-cts-drop-fast-4): 147 crossings within 200 ps in drop-fast-4, worst +67.2 ps on a status read into ``u_regs.clk_read_data``, the profile register writes no nearer than +182.5 ps, 117 delay cells at 50 crossing sources; the clock report's phase window on the final layout (62.6 / 39.6 ps lag and lead at FF, 128.8 / 82.4 ps at SS).
   * - DF3
     - The draft kept the drop's band (50.5% to 53.5%) against an estimate of 53.3%, about 38 um2 of headroom, while the grade's three layouts of one netlist moved by 27.5 um2 and its growth came from synthesis at the shorter period, a larger clock tree and hold buffers, all of which this level incurs. A first layout at 53.6% would have failed the floorplan check with no procedure named.
     - medium
     - The level plans 53%, band 51.5% to 54.5% routed; the plan states the rule for a miss (three different, well-founded attempts, a pending row with the best figure, the README).
     - The floorplan check on each layout of the level, with the utilization by run in runs/drop_speed_grade.rst: 53.1%, 53.2% and 52.9% routed (drop-fast-1, -2 and -4), 51.9% placed for drop-fast-4.
   * - F1
     - Release 1.4: three faults in build inputs of the wide derivative were left because the layout would have needed rebuilding: ``flow/macros_wide.tcl`` tested ``SRAM_BANK_REGION`` twice and built the column feet with variables of the other block; ``scripts/slot_def`` read DEF sections on its own beside ``scripts/sram_floorplan.py``; ``flow/wide.mk`` named a trial variant that does not exist.
     - low
     - The regions and feet are one block, each foot made in its bank's loop; ``scripts/slot_def`` reads the DEF's sections with the floorplan module's reader; the comment names the variant that exists.
     - Run wide-f1-1: the wide layout rebuilt byte for byte as run wide-7 (bc21f6bf), the base's slot byte for byte (d063b6cc), the floorplan check's report on the wide layout unchanged; again in the release 1.5 build (runs/release_1_5.rst).
   * - F2
     - Release 1.4: with five levels CI took 61 minutes beside the release build and was never timed alone; a sixth level comes in release 1.5.
     - medium
     - ``make ci`` runs each level as a lane of its own, two lanes side by side at the pinned threads, after the patched sources are made once; the stamps' working files carry the make process's number so that two lanes can digest one set of sources.
     - The CI run alone on the machine recorded in runs/release_1_5.rst.
   * - F3
     - Release 1.4: the derivatives' records quoted only sign-off's summary, without the worst paths and what limits them.
     - low
     - Every level's final sign-off run has an excerpt of its slack, clocks and IR items with their endpoints (``scripts/signoff_excerpt``), and each level's record names the worst setup path at SS and the worst hold path at FF with what limits each.
     - The excerpts of the release 1.5 build's six sign-off runs in ``runs/signoff_excerpts`` and the worst paths in runs/release_1_5.rst and each level's record.
