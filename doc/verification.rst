Verification
============

The self-checking testbench (``tb/cc_engine_tb.sv``) drives the block at its ports and checks it against the reference model (``model/cc_model_pkg.sv``), which follows the plan's Arithmetic section bit for bit and holds the register map. Both were written from the specification, independently of the RTL. Every rate update is compared with the model in issue order, every AXI response and read word with the register map, and flow state through flow read commands. The bench runs in Verilator, as sign-off runs it, and in the four-state simulator.

Runs
----

==========================  ============================================================================================
Run                         What it checks
==========================  ============================================================================================
``+test=workload``          3000 ACKs one a cycle over 96 flows through the six banks, with the scheduler always ready; prints the figures acks_per_cycle and latency_cycles; gives the activity for power
``+test=spacing``           same-flow spacings 1 to 20, idle and inside traffic, with the exact issue and update cycles; holds below 10
``+test=banks``             80-ACK bursts on every bank, a burst with an initialization, 700 random-bank ACKs, every touched flow read back
``+test=backpressure``      ``rate_ready`` low for 100 cycles in mid-traffic, then random, with flow commands while stalled
``+test=init_order``        initializations against ACKs of the same flow at offsets 0 to 24; handles 1535, 1536 and 2047 by ACK and by command
``+test=arithmetic``        increase on both sides of W = 1.0, pacing at the largest RTT and smallest window, RTT over 2^24 ns and the 32-bit last-decrease time, NACKs, timestamp wrap, host delay over RTT, clamps, proportional decreases with the window term below its range
``+test=registers``         reset values, unmapped and read-only offsets, strobes, AW and W in either order, waiting write and read, parameter writes in mid-traffic with one switch point
``+test=core_reset``        ``rst_n`` pulses of 1 to 40 cycles released on both ``axi_clk`` phases with ACKs and AXI accesses across each edge; a reset at every offset of a register answer; every row of every bank swept
``+test=axi_reset``         ``axi_rst_n`` pulses idle, during a handed-over initialization, a parameter write, a read, and one cycle around an access
``+test=random``            two seeds of random parameters, commands, out-of-range handles and ``rate_ready``
==========================  ============================================================================================

All eleven runs pass and take about 1.4 s together in Verilator (sign-off's bench check, ``rtl_simulation_s``). The workload run gives acks_per_cycle 1.0 over 3000 ACKs and latency_cycles 19.

Coverage and mutants
--------------------

The runs reach 99.7% of the RTL's lines (752 of 754) and 99.7% of its branches (302 of 303). The one branch not reached is the ``default`` arm of the register block's state case, which no input can reach.

Sign-off's default draw of mutants is caught 28 of 30 over all modules and 19 of 20 in control logic. Other draws (``--seed 2`` and ``3``) gave 27 of 30 and 20 of 20, and 29 of 30 and 19 of 20. The survivors below were examined against the RTL's structure. None can change a port in any cycle, so no test can catch them:

=========================================================  ====================================================================================
Survivor                                                   Why no port can show it
=========================================================  ====================================================================================
cc_sweep ``sweep_row`` bit 3 inverted after the sweep      after the sweep the row counter reaches an SRAM address register only in cycles whose chip enable is low, and every reset restarts it at row 0
cc_intake ``issue_command`` with the pending term at 1     the extra acknowledge pulses reach the register block only after the intake has latched the command, and the block still waits for that command's own completion
cc_axi_slave ``axi_request_write`` held at 1               the held value is read only while a request is up, and every new request loads it; the clk domain answers each request at the next ``axi_clk`` edge
cc_target gain sum bit 4 inverted in one adder             the other rows are multiples of 256, so the bit carries nowhere and is dropped with bits 11:0 of the gain
cc_intake descriptor load with its condition at 1          it loads the descriptor register only while that register is empty and unread
cc_intake ``command_taken`` reset value at 1               the pulse lands during the sweep, when the register block is idle and ignores it
cc_out_fifo clock of entry 15's gate inverted              it matters only when entry 15 is written and read at one edge, which needs 25 updates in flight against the 24 that the intake allows
cc_regs read capture with the state term at 1              command completion arrives only in the running state, because one command runs at a time
=========================================================  ====================================================================================

Known limits of the bench
-------------------------

* The 32-bit counters are not run to their wrap.
* The two resets are not asserted together, and the bench does not run scan shift (a separate check shifts every chain of the netlist).
* The limits of 24 updates in flight and of 4 pending writes to a bank are checked only through the correctness of the results. The most ACKs seen accepted and not yet taken is 27, which includes those waiting in the intake's skid buffer and descriptor register.
* The switch point of a parameter write in mid-traffic is found greedily, so those writes use values that change every update.
* A flow read is checked only while no ACK of that flow is pending, because its place among pending ACKs is free.
* Exact hold timing is checked for pairs of operations in idle traffic.

Other checks
------------

================================  ================================================================================================
Check                             What it does
================================  ================================================================================================
``make model``                    the two protocol models (see the protocol models document)
``make scan-shift``               shifts a distinct pattern through every one of the 16 chains of a stitched netlist and checks length and polarity, and the order against the written scan order
``make xprop``                    four-state simulation of the RTL: no control output unknown after both resets, through idle time, traffic and resets
``make clock-report``             insertion delay and skew per corner at the port and crossing registers, and the SRAM clock lead at FF
``make check-floorplan``          utilization, keep-outs, pin sides, order and layers, macro orientation, chains and routing layers
``scripts/check_vt``              SLVT share against 28% of cells, LVT and SLVT only
``make views``, chain order       traces every chain on the final database and compares the order file with the chains of the netlist view, which the scan shift then flushes
================================  ================================================================================================

Each of these is seen to fail on a bad input kept in ``tests/cases``. For the scan chain order, ``flow/scan_chains.tcl`` fails on ``scan_chains_broken.def``, where the third flop of chain 1 takes its scan input from the tie-low net, with three findings (that flop's input, the chain's end and one flop on no chain). ``scripts/scan_shift --chain-order`` fails on ``scan_chains_misordered.txt`` against the netlist ``scan_shift_gated.v``, naming chain 3's first position.
