cc_engine protocol models
=========================

Two Murphi models check the ordering of operations on flow state. They were written from the plan before the bank and intake RTL, and their results set the forwarding buffer, the queue depth and one reset outcome of the specification. The bank pipeline model follows one bank cycle by cycle with the latencies of the cc_engine plan (Units and pipeline, Forwarding, Write-back queue). The flow operations model follows the operations that can meet on one flow (ACK updates, flow initialization over AXI and the reset sweep) together with the command handshake between the two clock domains and ``rst_n``. Both models are in ``model/murphi`` and are checked with Rumur.

Running
-------

``scripts/run_models`` builds each model under ``build/model`` (Rumur with 4 threads, deadlock detection off, C compiled with ``-O2 -mcx16``), runs it with a limit of 300 s and exits non-zero when a model reports an error, does not finish or prints no state count. ``make model`` calls it. With ``--mutants`` the script also runs the variants listed under Checks seen to fail. The script installs nothing. It needs the ``rumur`` package.

Results
-------

All figures are from one run of ``scripts/run_models --mutants`` on the project machine, 4 threads, Rumur 2025.02.02.

=====================================  ==============  ========  =================================================
Model                                  States          Time      Result
=====================================  ==============  ========  =================================================
bank_pipeline                          9,236,873       32 s      no error
flow_operations                        117,539         8 s       no error
=====================================  ==============  ========  =================================================

The first runs used a forwarding buffer over cycles 14 to 21, a 4-entry queue, and a flow operations model in which an initialization answered SLVERR may not have sent its update. The bank model found the margins below, and the flow operations model found F1. The specification then took the buffer over cycles 14 to 20, the 2-entry queue and the outcome of F1, and the models were set to match.

Bank pipeline model
-------------------

Contents
~~~~~~~~

The model holds one bank with two tracked flows (rows) and a third row value that stands for every other row of the bank. The intake offers at most 4 operations on the tracked flows (each an update or an initialization) and 2 on other rows, in any order and with any spacing. The pipeline is a shift register of stage records, cycles 1 to 20, and every field that a stage no longer needs is undefined.

=========  ===============================================================================
Cycle      Modelled work
=========  ===============================================================================
0          descriptor register and hold rules: held while the flow had an issue in the 9 previous cycles or while the bank has 4 writes issued and not yet in the SRAM
1          the read address is at the SRAM pins and is registered at the end of the cycle, so no queued write can use the port in this cycle
2          read data captured and merged with the newest queued write to the row, from the queue as it stands in cycle 2
4          loop entry: the youngest matching operation in cycles 14 to 20, else the captured data
14 to 20   the result is visible to the forwarding select
18         the write-back enters the bank's 2-entry queue at the end of the cycle
any        the oldest queued write is written in every cycle in which no operation is in cycle 1
=========  ===============================================================================

Flow state is a version number. An update writes the version that it read plus one. An initialization writes the version given to it at issue and reads nothing. Operations on other rows use the port and the queue but carry no data.

Checks
~~~~~~

* Every update reads, at loop entry, the version left by the previous operation on its flow in issue order (no lost update, no stale read).
* The queue never holds more than 2 entries.
* The intake's prediction of the queue from its own issue history equals the queue in every cycle.
* When everything has drained, the SRAM holds the last version of every flow.
* The descriptor is never held for more than 16 cycles, so the intake can always issue (no deadlock).

Margins found
~~~~~~~~~~~~~

These hold at the model's size and set two sizes of the design.

* The forwarding select never needs cycle 21. An operation 17 cycles behind its predecessor finds it in the queue in its cycle 2, and a buffer over cycles 14 to 19 gives a stale read. The buffer is therefore cycles 14 to 20. The run with cycle 21 added still passes (11,224,508 states, 39 s).
* The queue never holds more than 2 entries. A write stays queued only while a read holds the port, and every such read belongs to an operation that the intake counted among the bank's 4 writes. The queue therefore has 2 entries, and with a write limit of 5 it overflows.
* The longest hold is 16 cycles: the run that allows 15 fails.

Left out
~~~~~~~~

Other banks, the rate FIFO hold, the parameter-write hold, flow read commands (an update that writes back what it read takes the same paths), resets, and the arithmetic. A larger size (5 tracked and 3 other operations) was not run to completion.

Flow operations model
---------------------

Contents
~~~~~~~~

The model holds one flow, 3 ACKs offered at any time, 2 flow initializations from the AXI slave, one ``rst_n`` assertion of one or two cycles at any time, and a scheduler whose ``rate_ready`` is free in every cycle. Every step is one ``clk`` cycle, and every second edge is an ``axi_clk`` edge.

* Slave (``axi_clk`` domain): raises the request level at an ``axi_clk`` edge, takes the answer at a later ``axi_clk`` edge, lowers the request and waits for the acknowledge to fall.
* Command (``clk`` domain): a request level seen with the acknowledge low is taken once (pending), or refused when the domain is sweeping. A pending command is issued ahead of waiting ACKs under the same-flow rule. The answer (OKAY after the write-back at the end of cycle 18, SLVERR when refused) is launched only at an edge that is also an ``axi_clk`` edge and held until the request falls.
* Intake: a 2-entry skid buffer behind the registered ``ack_ready``, issue at most every 10 cycles on the flow.
* Pipeline: cycles 1 to 18, a write-back queue written when no read holds the port, and the rate update at the FIFO head in cycle 18.
* Reset: ``ack_ready`` falls at the edge at which ``rst_n`` is first sampled low. At that edge the rest of the domain still advances. From the next edge the registered copy clears the domain, the command and the acknowledge included. The scheduler still takes the FIFO head at that next edge, because ``rate_valid`` falls one cycle later, and the queue head is still written to the SRAM. The sweep then runs and writes a fresh version into the flow's row.

Checks
~~~~~~

* Ownership: each command is issued at most once, answered exactly once, answered OKAY only when it was issued exactly once, and answered SLVERR only when a reset or sweep met it. An acknowledge with no request, a write-back of a command that is not in progress and a withdrawn request are errors.
* No effect of SLVERR (with ``SLVERR_AFTER_UPDATE`` false only): a flow initialization answered SLVERR has had no rate update taken by the scheduler. The specification allows the update (F1), so the model runs with the check off, and the variant with it on must fail.
* Order: the scheduler takes the updates in issue order, with none lost or repeated, except those of operations dropped by the reset.
* Data: when everything is quiescent, the SRAM holds the serial result of the operations issued since the last reset, starting from the sweep value.
* Deadlock: from every state a quiescent state with every request answered can be reached.

Left out
~~~~~~~~

The sweep lasts 6 cycles instead of 256 and writes the flow's row in its fourth cycle. The 6 cycles cover three ``axi_clk`` edges, which is all that the handshake can observe. One flow only, so the bank write limit and the rate FIFO limit never hold the intake. ``axi_rst_n``, the AW, W and B channels (one request level stands for a complete write), flow read commands, parameter writes and more than one ``rst_n`` assertion are not modelled. The phase of ``axi_clk`` is taken as known in every cycle, so the reset of the register that samples the toggle is not modelled.

Decisions the modelling forced
------------------------------

The specification leaves these open. The models take the choice named here.

* The SRAM port cycle of a read is its cycle 1, whose ending edge registers the address. A queued write is launched in any other cycle and is in the SRAM from the next cycle.
* The queue compare in cycle 2 sees the queue as it stands in that cycle, including an entry that is written to the SRAM at the end of it.
* The same-flow history advances every cycle, with an empty entry for a cycle without issue. A history of issues alone would never clear while the head is held.
* The intake counts a write as pending up to and including the cycle in which the queue writes it.
* A request that reaches the ``clk`` domain while it is in reset or sweeping is answered SLVERR by the ``clk`` domain through the same four-phase handshake. The slave needs no status level for it.
* A command handed over before ``rst_n`` and not yet answered is seen again by the ``clk`` domain after the reset clears it, because the request level is still high, and is then refused.
* The answer is launched at the first ``axi_clk`` edge at or after the end of cycle 18, and the acknowledge register is cleared by the registered reset copy.
* "Answered" in the interface document's Resets section means that the slave has sampled the acknowledge. An answer launched and cleared by the reset before the slave samples it is lost, and the command is then refused.

Findings
--------

F1: SLVERR for an initialization whose rate update has left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow operations model fails the check that a flow initialization answered SLVERR has had no effect. Its shortest trace, with cycles counted from the initialization's issue:

#. The slave raises the request at an ``axi_clk`` edge. The ``clk`` domain takes it at the next edge and issues it in the following cycle (cycle 0). No ACK is in flight.
#. Cycle 18 ends on an ``axi_clk`` edge. At that edge the write-back enters the queue, the rate update with bit 52 is at the FIFO head, the OKAY acknowledge is launched, and ``rst_n`` is sampled low for the first time. ``rate_ready`` is low.
#. At the end of cycle 19 the registered reset clears the ``clk`` domain, the acknowledge included. ``rate_valid`` is still high and ``rate_ready`` is high, so the scheduler takes the initialization's update. The queue writes the initialized state to the SRAM.
#. At the end of cycle 20 (an ``axi_clk`` edge) the slave samples the acknowledge low and keeps the request. At the end of cycle 20 the ``clk`` domain sees the request while sweeping and refuses it.
#. SLVERR is launched at the end of cycle 22 and sampled by the slave at the end of cycle 24. The sweep writes the reset value into the row.

The interface document (Resets) answers SLVERR for a command handed over and not yet answered when ``rst_n`` fell, and Responses says that SLVERR has no effect, while Rate update says that every flow initialization gives one update and Resets lets the FIFO head leave one cycle after the reset. The scheduler has therefore been told that the flow was initialized, with the window sent equal to ``INIT_WINDOW`` as programmed before the reset, while software is told that the initialization had no effect. The flow state itself ends at the sweep value in every case, so no data is lost. The same outcome follows, one cycle earlier, when ``rate_ready`` is high at the end of cycle 18, and with the answer launched at the end of cycle 19 when cycle 18 does not end on an ``axi_clk`` edge. Any design that answers after the write-back and clears its answer on ``rst_n`` has a window of at least two ``clk`` cycles between the update leaving and the answer being sampled. The specification now states the first of the two possible outcomes: an initialization answered SLVERR because of ``rst_n`` may have delivered its rate update, and the flow state is the sweep's in either case (interface document, Resets). Keeping the answer through the reset would need a ``clk``-domain register that survives ``rst_n``, against the rule that the reset clears the whole domain.

Testbench cases
---------------

====  ===========================================================================================================================
Case  Stimulus and expected outcome
====  ===========================================================================================================================
F1a   ``FLOW_CMD`` initialize, handle 7, hop count 3, with no ACKs and ``rate_ready`` high. ``rst_n`` is low for one ``clk`` cycle so that it is first sampled low at the first edge at which ``rate_valid`` is high with handle 7 and bit 52 set. Run once with that edge on an ``axi_clk`` edge and once with it between two. Record the write response and every rate update taken. Expected: SLVERR or OKAY as the acknowledge was sampled, an update with bit 52 taken or not, and never an OKAY without the update. Flow 7 reads back the reset state after the sweep.
F1b   As F1a with ``rate_ready`` low at that edge and high from the next one, and ``rst_n`` first sampled low at that edge.
F1c   As F1a with ``rst_n`` first sampled low one and two cycles later. The response is OKAY when the slave has sampled the acknowledge before the reset clears it, else SLVERR.
F1d   As F1a with two ACKs of handle 7 accepted 1 and 11 cycles before the command's issue. Their updates and the initialization's leave in issue order, and none appears after the reset except at the edge after ``rst_n`` is first sampled low.
====  ===========================================================================================================================

Checks seen to fail
-------------------

``scripts/run_models --mutants`` changes one constant of a model and expects the named check to fail. With 4 threads the number of states explored before the error varies from run to run.

============================================  =======================================  ==============================
Variant                                       Check that fails                         States to the error
============================================  =======================================  ==============================
forwarding select over cycles 14 to 19        loop input is the previous value         9,951
forwarding select over cycles 15 to 20        loop input is the previous value         2,792
same-flow spacing of 9 cycles                 loop input is the previous value         2,743
write limit 5 with the 2-entry queue          queue overflow                           1,112,593
write limit 8 with the 2-entry queue          queue overflow                           834,848
hold limit 15                                 intake held too long                     347,640
sweep that never writes the flow's row        SRAM holds the serial result             29,426
no update allowed before SLVERR               no effect of SLVERR (finding F1)         9,751
============================================  =======================================  ==============================

The prediction check of the bank model and the ownership, order and deadlock checks of the flow operations model were not seen to fail on a variant.
