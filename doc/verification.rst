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
``+test=core_reset``        ``rst_n`` pulses of 1 to 40 cycles released on both ``axi_clk`` phases with ACKs and AXI accesses across each edge; a reset at every offset of a register answer; every row of every bank swept; at its end 64 cycles of scan shift (both clocks at 100 MHz in phase) entered with a parameter write handed over and unanswered, then both resets together, register reads, a flow initialization, 40 ACKs and a flow read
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
* The two resets are asserted together only after the scan shift at the end of the core reset run. On the RTL the shift has no chains: it runs the clocks in phase with every clock gate open and the SRAM chip enables low, and the checks pause from the shift until ``rst_n`` is sampled low (a separate check shifts every chain of the netlist).
* The design's assertions are off in scan shift and at the first edge after it. A functional cycle after a shift and before the resets, such as a capture cycle of a test pattern, runs from an undefined state, and an assertion may fail there; no run of the bench makes such a cycle.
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
``make scan-shift``               shifts a distinct pattern through every one of the 16 chains of a stitched netlist and checks each chain's length and polarity, at placement against the lengths that the stitch reports, and on a final layout (``make final-scan-shift``) against the chain order traced on its final database, flop by flop with the lockup latches and polarities
``make xprop``                    four-state simulation of the RTL: no control output unknown after both resets, through idle time, traffic and resets
``make clock-report``             insertion delay and skew per corner at the port and crossing registers, the phase window of ``axi_clk`` against ``clk`` with the setup slack of the crossing paths, and the SRAM clock lead at FF
``make check-floorplan``          utilization, keep-outs, pin sides, order and layers, macro orientation, chains and routing layers
``scripts/check_vt``              SLVT share against 28% of cells, LVT and SLVT only
``make check-spares``             spare-cell groups: each group's composition, the distance from every point of the rows to the nearest group centre, in the dense region too, and the count, area, share and use of the spare cells
``make views``, chain order       traces every chain on the final database and compares the order file with the chains of the netlist view, which the scan shift then flushes
``make hold-classes``             classes every hold buffer of a final layout by the worst hold path through it (scan shift, SRAM input, input port, crossing, other register paths) and counts them by stage and threshold voltage
``make wide-bank-columns``        rows of each bank's column, the bank's placed registers in its own column and elsewhere, and each column's density
``make lockup-latches``           where each scan lockup latch of a final layout stands and which clock net it takes, with the flops that launch into it and capture from it (a report; it fails on a DEF without a lockup latch or with a latch whose links it can't trace, as on a copy of the base's final DEF with the latch's data pin renamed)
``scripts/slot_def``              the slot of a placed layout for a level with other memories: its DEF without the SRAMs, their connections, power nets and blockages
================================  ================================================================================================

Each of these is seen to fail on a bad input kept in ``tests/cases``. For the scan chain order, ``flow/scan_chains.tcl`` fails on ``scan_chains_broken.def``, where the third flop of chain 1 takes its scan input from the tie-low net, with three findings (that flop's input, the chain's end and one flop on no chain). The comparison of a chain order with the netlist fails on two order files written for the small netlist ``scan_shift_gated.v``, whose chain 7 sits behind a clock gate with its test enable tied low and so also fails the shift itself. In ``scan_chains_misordered.txt`` the two flops of chain 3 are swapped. In ``scan_chains_latch_polarity.txt`` the first flop of chain 5 is listed at the wrong polarity and the lockup latch of chain 15 ahead of the chain's first flop::

    $ make scan-shift SCAN_NETLIST=tests/cases/scan_shift_gated.v STITCH_LOG= \
        SCAN_CHAIN_ORDER=tests/cases/scan_chains_misordered.txt
    FAIL: chain 3 position 1: flop c3_1 in the order file, flop c3_0 in the netlist
    FAIL: chain  7: 2 flops, true, 67 bits compared, 67 wrong (67 unknown, first at cycle 1); output follows no delay
    scan_shift: FAIL (2 findings, 3 s)

    $ make scan-shift SCAN_NETLIST=tests/cases/scan_shift_gated.v STITCH_LOG= \
        SCAN_CHAIN_ORDER=tests/cases/scan_chains_latch_polarity.txt
    FAIL: chain 5 position 1: polarity from scan_in differs (1 of 2 flops)
    FAIL: chain 15 position 1: lockup lockup_15 in the order file, flop c15_0 in the netlist
    FAIL: chain  7: 2 flops, true, 67 bits compared, 67 wrong (67 unknown, first at cycle 1); output follows no delay
    scan_shift: FAIL (3 findings, 2 s)

The same comparison was run on the base's final layout of run hold-3. The scan shift as ``make final-scan-shift`` runs it (``SCAN_ODB`` and ``SCAN_NETLIST`` on copies of that layout's final database and netlist) traced the order, the same as that of run views-2, and passed. A copy of the traced order with the flops at positions 100 and 101 of chain 5 swapped, made in the build folder and not kept because of its size, failed with one finding::

    $ make scan-shift SCAN_NETLIST=6_final.v STITCH_LOG= SCAN_CHAIN_ORDER=base_chains_swapped.txt
    FAIL: chain 5 position 100: flop g_bank[2].u_bank.read_row_c2[3]$_DFF_P_ in the order file, flop g_bank[2].u_bank.read_row_c2[4]$_DFF_P_ in the netlist
    scan_shift: FAIL (1 findings, 21 s)

The drop's final layout of run drop-1 passed in the same way, with the order of run views-3.

The spare-cell check passes on ``spares_three_groups.def``, four rows 60 um long with three spare groups about 20 um apart, one of whose gates is in use. Its copy ``spares_group_missing.def`` lacks the middle group and fails on both distance rules. Both are run with a dense region inside their rows, because the default region lies outside them::

    $ python3 scripts/check_spares --def tests/cases/spares_group_missing.def \
        --lef-dir $FLOW_HOME/platforms/asap7/lef --dense-region 22,2.16,42,3.24
    ...
    spare share 88.45% of 4.4 um2 of cell area, 36 of 39 cells
    in use 1 of 34 spare gates and flops (tie cells aside): spare_g03_nand2_1
    pass: 0 cells named spare_ outside the pattern spare_g<NN>_<kind>
    pass: 2 spare groups (g01 g03), 2 holding the composition of 18 cells and 0 in the dense region that of 32
    FAIL: standard-cell area within 17 um of a group centre: worst 19.78 um at (31.44, 3.24), nearest group g01 at (11.67, 2.67), 488 points on a 0.5 um grid
    FAIL: dense region 22,2.16,42,3.24 within 13 um of a group centre: worst 19.84 um at (31.50, 3.24), nearest group g01 at (11.67, 2.67), 164 points on a 0.5 um grid
    check_spares: FAIL (2 passed, 2 failed)

In ``spares_three_groups.def`` the middle group lies in the dense region and holds the register composition. The layouts of release 1.0 (runs hold-3 and drop-1) hold no spare cell, and the check fails on them with ``FAIL: no spare cell found``.

The floorplan check's utilization band on a placed design is the routed band divided by the growth from placement to routing, 1.01 to 1.08. Asked for a routed figure of 60%, it fails on the placed design of the drop's layout run drop-spares-1::

    $ python3 scripts/check_floorplan --def build/flow/results/asap7/cc_engine/drop/3_place.def \
        --config flow/drop.mk --lef-dir $FLOW_HOME/platforms/asap7/lef --utilization 60
    FAIL: utilization 51.8% (8270 um2 of cells over 15971 um2), placed band 54.2% to 60.9% for 60% routed

``check_floorplan_bad.def`` holds the base's twelve SRAMs upright and abutting, with no blockage, two south pins out of order and ``clk`` on M9. Run with ``flow/config.mk`` it fails 27 of 35 checks, among them the orientations, the gaps, the blockages and the pin layers.

Where the settings name ``SRAM_ARRANGEMENT``, as the seven-bank derivative's do, the check holds the SRAMs to that arrangement in place of the base's row. Twelve stand in one row of FN N pairs with 2.16 um channels along the north edge, flush with the core's west edge (east) or east edge (west), banks 0 to 5 from that end. The last bank's pair is oriented S FS and flush with the opposite edge, at least ``BANK6_BAND`` below the row. Each of the seven channels must carry a hard blockage, with a soft one at its mouth. No SRAM or core edge may lie within 2.16 um beside a mouth or 10 um beyond it. The 10 um is one bank strip's height, the band of cell rows that the derivative's floorplan puts between the row and bank 6's pair. The north pins must lie within the row's span. ``SRAM_ARRANGEMENT`` in the environment overrides the settings file, as it does for the flow. Whether each bank's strip sits at its own channel mouth is not checked here. In ``check_floorplan_7bank_closed.def`` bank 6's pair stands directly under bank 5's with no band, and ``clk`` lies east of the row::

    $ python3 scripts/check_floorplan --def tests/cases/check_floorplan_7bank_closed.def \
        --config flow/7bank.mk --lef-dir $FLOW_HOME/platforms/asap7/lef --utilization 50
    ...
    FAIL: lower pair flush with the core's east edge (21.840 um from it)
    FAIL: lower pair 0.000 um below the SRAM row, at least BANK6_BAND 10.8 um
    FAIL: 5 of 7 channel mouths open, no SRAM or core edge within 2.16 um beside and 10.0 um beyond them (closed: bank 5 by g_bank[6].u_bank.u_sram_a.u_ram, g_bank[6].u_bank.u_sram_b.u_ram; bank 6 by g_bank[5].u_bank.u_sram_a.u_ram, g_bank[5].u_bank.u_sram_b.u_ram)
    ...
    FAIL: north pins above the SRAM row, x 2.160 to 215.760 um (1 beyond it ['clk'])
    ...

Both cases also fail on utilization, ports and scan chains, since they hold no design. Neither is run by ``make`` or CI.

Where the settings give one SRAM a bank, as the wide derivative's do, the check holds the six SRAMs upright on the row and M4 grid, no pin edge facing another across one channel, every bank column at least 16 um wide with its access strip free of rows or blocked, and the arrangement that the settings name. The SRAM boxes, pin edges, channels, mouths and column feet come from one module, ``scripts/sram_floorplan.py``, which reads the DEF and the LEF and which the usage map and the column report use too (the seven-bank usage table came out byte for byte as recorded, run congestion-7bank-e5). ``check_floorplan_wide_facing.def`` turns bank 2 so that its pins face bank 1's across 10 um, gives bank 3 a 12 um column, leaves rows in one access strip, turns one SRAM S and puts a fakeram_256x64 off the row grid, and fails 30 of 42 checks with ``flow/wide.mk``. The column report fails on ``bank_columns_unparsed_row.def``, the same with one ROW line cut short, and on a bank with no column. The chain trace of the floorplan check follows buffers, delay cells, inverters and clock inverters from each scan input.

The hold classes stop on a hold buffer with no timed path through it or on a path that fits no class. ``tests/cases/hold_classes_output_port.tcl`` makes one hold buffer of the speed grade's final layout drive the port ``rate_valid`` alone, and the script fails on it with ``FLW-0996 hold path ends at the port rate_valid`` (a missing database fails with ``FLW-0993``). The clock report counts the hold buffers in front of each SRAM's inputs beside its lead. Six buffers put into a copy of the base's final DEF were counted as built (run hold-case-1).

``scripts/slot_def`` fails on a DEF without SRAMs, such as its own output, and on an unparsed component. The wide derivative's frozen table starts from its output on the base's final layout.

The clock report's phase window fails on the base layout of release 1.0, rebuilt from its commit, under the constraints of release 1.1: ``FAIL: ff: axi_clk lag of 22.2 ps (clk to axi_clk paths), setup slack 353.0 ps, against 30 ps`` and ``FAIL: ff: axi_clk lead of 12.9 ps (axi_clk to clk paths), setup slack 256.2 ps, against 30 ps``.

Speed grade
-----------

The speed grade is built from the base's RTL files, unchanged, so the base's function checks are the grade's, and CI runs them once. Sign-off also ran the locked testbench at the grade's periods, from the grade's own design file, in run fast-signoff-3: bench (11 runs), coverage (99.7% of lines and branches), mutants (28 of 30 and 19 of 20 caught, the base's survivors), gate-level simulation of the final netlist and power all passed. The grade's placed netlist is proved equal to the RTL by ``make fast-equiv``, which CI runs, and its final netlist by sign-off's ``equiv`` and ``rtl`` checks.

The clock report takes the phase allowance from the constraints that it times, where the grade's ``func.sdc`` sources its own ``flow.sdc``, and checks that the timer adds exactly that allowance to the hold uncertainty between the clocks. On the grade's final layout of run fast-3 it read ``phase allowance 30.0 ps from constraints/fast/func.sdc, 30.0 ps added by the timer between the clocks`` and passed. ``tests/cases/clock_report_phase_mismatch.sdc`` is the grade's constraints with the allowance left out of the inter-clock hold uncertainty while ``port_phase`` still reads 30, and the report fails on it::

    $ make fast-clock-report CLOCK_SDC=tests/cases/clock_report_phase_mismatch.sdc \
        CLOCK_DEF=build/flow/results/asap7/cc_engine/fast_eco/6_final.def
    info: phase allowance 30.0 ps from tests/cases/clock_report_phase_mismatch.sdc, 0.0 ps added by the timer between the clocks
    FAIL: the constraints add 0.0 ps of hold uncertainty between clk and axi_clk, not their port_phase of 30.0 ps
    clock_report: FAIL (1 findings)

Before that change the report read the allowance from ``constraints/flow.sdc`` by its path whatever constraints it timed. The phase window and its setup slack now take only the paths between registers of the two domains. Timed with the port paths, the window's setup column had read -0.1 ps on the grade's ``scan_out[15]``, an output fed by an ``axi_clk`` flop and timed against ``clk`` without the reference to the built tree that sign-off's constraints give it (sign-off: +283.3 ps in run fast-signoff-3).

Speed grade of the final RTL drop
---------------------------------

The drop's grade runs the drop's patched sources, unchanged, with the locked base bench and the locked drop bench patch, from its own design file at the grade's periods. Sign-off's function checks on that design file (run drop-fast-function-1, ``make drop-fast-function``) passed lock, design (14 items), bench (16 runs), coverage (774 of 776 lines, 307 of 308 branches, the drop's figures) and mutants (28 of 30 over all modules and 19 of 20 in control logic, with the drop's three survivors, ``sweep_row`` bit 3 in cc_sweep, ``command_pending`` at 1 in cc_intake and ``axi_request_write`` at 1 in cc_axi_slave). The full sign-off of the final layout (run drop-fast-signoff-2) ran them again with gate-level simulation of the final netlist (22 items) and proved the netlists equal to the RTL (``equiv`` and ``rtl``). The placed netlist is proved equal to the RTL by ``make drop-fast-equiv``. The drop's own function checks are the level's, so CI runs only the level's lock and design checks beside them, with its synthesis, placement, equivalence and early checks.

``scripts/drop_fast_design`` writes the level's design file from the drop's and the grade's and fails when the grade's design file differs from the base's in any entry but the clocks and the flow's constraints. Given ``tests/cases/drop_fast_grade_other_macro.json``, the grade's design file with another macro, it fails and writes nothing::

    $ python3 scripts/drop_fast_design --drop build/drop/src/design.json \
        --grade tests/cases/drop_fast_grade_other_macro.json --base design.json \
        --config flow/drop_fast.mk --out /tmp/df_bad.json
    drop_fast_design: FAIL: the grade's design file differs from the base's in macros, which this level would not take

``scripts/signoff_excerpt`` writes the slack, clocks and IR drop items of a sign-off run's report and fails on a report that lacks one of those checks or has no item of them in the mode asked. On the report of a run of the function checks alone (``build/wide/signoff/function/report.json``) it fails with ``the report has no slack check`` (and the same for clocks and ir) and exit code 1. Neither case is part of ``make`` or CI.

The buffers that ``flow/place_repair.tcl`` puts at input ports again (``PLACE_PORT_BUFFERS_AGAIN``) are judged by sign-off's ``electrical`` check, which failed seven ports of run drop-fast-1 without them and passed run drop-fast-4 with them; the project has no check of its own for them.

Rehearsal change
----------------

The rehearsal change's bench is the drop's with checks added to its runs (``eco/rehearsal/tb.patch``): every profile field at the new window, the old window answering SLVERR with no effect, ``PROFILE_STATUS`` after reset, after writes to each profile, left alone by broadcast, refused and SLVERR writes, a write to 0x070 answering SLVERR, and status reads around both resets, all against the model. ``make rehearsal-function`` passed lock, design, bench, coverage (782 of 784 lines, 311 of 312 branches) and mutants (28 of 30, 19 of 20), and the drop's own function checks passed unchanged beside it. Two bad copies of the rehearsal's RTL fail the bench::

    tests/cases/rehearsal_status_broadcast.patch   the status also follows broadcast writes
    FAIL  bench        14 of 16 items passed
      fail run/test=registers: read of 0x070: data 0x00000101, expected 0x00000000
      fail run/test=profile_writes: read of 0x070: data 0x00000101, expected 0x00000106

    tests/cases/rehearsal_status_no_reset.patch    the status has no reset
    FAIL  bench        15 of 16 items passed
      fail run/test=core_reset: read of 0x070: data 0x00000107, expected 0x00000000

Each was applied to a copy of ``build/rehearsal/src`` and run with sign-off's bench check through a copy of the rehearsal's configuration that names that copy. Neither is part of ``make`` or CI.

Before routing, ``make rehearsal-equiv`` proves the patched netlist of the metal-only ECO's first stage equal to the rehearsal's RTL. The patch's four flip-flops sit in spare scan flops, so the check reads a copy of the netlist in which each of them carries the name of the RTL register that it holds. ``scripts/eco_register_map`` derives that map from the first stage's report and the rehearsal's synthesized RTL, with each register's output pin and polarity (QN, inverted). On the netlist of run rehearsal-5 the check passed in 23 s (run rehearsal-equiv-1, runs/rehearsal_eco.rst). ``REHEARSAL_EQUIV_CASE`` names a patch to the copy of the netlist, and the check then runs in ``build/rehearsal/equivalence_case``. It fails on the three bad inputs kept in ``tests/cases``. The first two exchange the inputs of one patch gate, and the third feeds one gate input from the wrong polarity::

    $ make rehearsal-equiv REHEARSAL_EQUIV_CASE=tests/cases/rehearsal_equiv_ao22_swapped.patch
    tests/cases/rehearsal_equiv_ao22_swapped.patch       the AO22 that forms the next state of
                                                         PROFILE_STATUS bit 0 takes the held value and
                                                         the address bit in each other's places
    undecided at the budget of 1,200 s, exit code 2 (run rehearsal-equiv-bad-1)

    $ make rehearsal-equiv REHEARSAL_EQUIV_CASE=tests/cases/rehearsal_equiv_read_data_swapped.patch
    tests/cases/rehearsal_equiv_read_data_swapped.patch  read data bit 0 carries PROFILE_STATUS bit 0 on
                                                         every read, and the register block's own bit 0
                                                         only on a read of 0x070
    undecided at the budget of 1,200 s, exit code 2 (runs rehearsal-equiv-bad-2 and -bad-2b)

    $ make rehearsal-equiv REHEARSAL_EQUIV_CASE=tests/cases/rehearsal_equiv_error_inverted.patch
    tests/cases/rehearsal_equiv_error_inverted.patch     the AND2 that clears the error on a read of
                                                         PROFILE_STATUS takes the status read in place
                                                         of its complement, so clk_error is set only on
                                                         a read of 0x070 and an access to an undecoded
                                                         offset is answered OKAY
    undecided at the budget of 1,200 s, exit code 2 (run rehearsal-equiv-bad-3)

By the logic of the patched netlist, the third fault reaches ``axi_bresp`` on the first write to an undecoded offset after reset. That is as shallow as a fault of this patch can lie, because every change that it makes reaches the ports only through an AXI4-Lite transaction. The faulty netlist was not simulated.

An undecided result fails the check as a difference does, but no case ended with a difference shown. The reports of runs rehearsal-equiv-bad-2b and -bad-3 give two causes. Once the fault is in, the hints from the rehearsal's synthesis serve no compare point (49,754 are left undecided, from ``ack_ready`` on), so the search goes on without them until the budget ends. And because the job names two clocks, its reset counts no clock ticks, so a difference that the search finds holds only for a start in which ``clk`` and ``axi_clk`` do not tick in step. The block never starts that way, and the check does not report such a difference as one. Each run found a difference at one output and confirmed none. Its list of suspect points names no patch cell either. With registers paired by behaviour it lists 5,902 and 5,900 points, led by bank 0's SRAM pins.

The check was also run on the third case with a reset that counts one tick of each clock, once with the rehearsal's hints and once without hints (runs rehearsal-equiv-trial-5 and -6, in the run record Metal-only ECO of the rehearsal change, section Equivalence before routing). Both ended undecided at 1,200 s. So the check with its two clocks has decided no bad input, and a failing run of this check does not tell a fault of the patch from a correct patch that it could not prove (the integration notes, section Known limits). No case is part of CI.

``scripts/eco_register_map`` stops with an error, and the check with it, where the map could pair a spare with the wrong register. In the release 1.2 build it was run on three bad inputs made from the first stage's outputs there, and stopped with exit code 1 on each:

::

    report without the line of spare_g39_flop_0 (map)
        eco_register_map: the report gives 3 of the patch's 4 flops a spare
    report giving spare_g38_flop_1 to two patch flops (map)
        eco_register_map: a spare or an RTL register is named twice
    map naming spare_g38_flop_9, which the netlist lacks (rename)
        eco_register_map: spare_g38_flop_9 is declared 0 times in net.v, or has no pin QN

On the unchanged inputs it wrote the four rows (``spare_g38_flop_1``, ``spare_g13_flop_1`` and ``spare_g39_flop_1`` to ``u_regs.profile_last[0]`` to ``[2]``, ``spare_g39_flop_0`` to ``u_regs.profile_written``, each at QN, inverted) and renamed the four flops. The bad inputs were edited copies of those outputs, made with sed; they are not kept in ``tests/cases``, and CI does not run them.

One clock for both domains
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rehearsal-equiv REHEARSAL_EQUIV_TIE=1`` runs the same check with ``axi_clk`` driven by ``clk`` in both designs. The copies of the reference, of the patched netlist and of the synthesis stages given as hints each have ``axi_clk`` as a wire driven by ``clk`` in place of the input, and the check names ``clk`` as its only clock. One clock then drives every register, clock gate and SRAM of both designs, and the reset is held for four of its ticks. The runs are kept in ``build/rehearsal/equivalence_tie`` and, with a case, in ``build/rehearsal/equivalence_tie_case``. The hints have to be tied as well, because the check reads no stage whose ports differ from those of the reference (run rehearsal-equiv-tie-trial-1, undecided at 1,037 s). On the netlist of run rehearsal-5, with the budget of 1,200 s:

=========================  =====================================  ================================  ===========
Run                        Input                                  Result                            Checking
=========================  =====================================  ================================  ===========
rehearsal-equiv-tie-1      the patched netlist                    equal, exit code 0                20 s
rehearsal-equiv-tie-bad-1  ``rehearsal_equiv_ao22_swapped``       differs at ``axi_rdata[0]``,      about 925 s
                                                                  exit code 1
rehearsal-equiv-tie-bad-2  ``rehearsal_equiv_read_data_swapped``  differs at ``axi_rdata[0]``,      892 s
                                                                  exit code 1
rehearsal-equiv-tie-bad-3  ``rehearsal_equiv_error_inverted``     differs at ``axi_rresp[1]``,      995 s
                                                                  exit code 1
=========================  =====================================  ================================  ===========

Run rehearsal-equiv-tie-bad-1b repeated bad-1, whose report had been overwritten, and ended the same in 1,006 s. Each bad input differs at an output that its fault drives by the logic of the patched netlist, read data bit 0 for the first two and the read response for the third. The differences were found in time frame 528 after the reset (544 in bad-1b), in runs with both clocks tied, and the report gives only part of the witness. No bad netlist was simulated with it.

The block runs ``axi_clk`` at half the rate of ``clk`` with rising edges in phase, so an ``axi_clk`` register takes a new value at every second edge of ``clk`` and holds at the others. Under the tie every register can take a new value at every edge, so the check looks at runs that the block never makes. A proof over those runs still holds for the block if it compares the designs register by register. When every register of one design is paired with exactly one of the other, each pair has the same next-state function of the paired registers and the inputs, and each output the same function of them, equal registers stay equal at any edge. The comparison is then combinational and the clock waveform does not enter it, provided that each pair is clocked by the same clock through the same gate in both designs. The tied check meets neither condition:

* The pass does not pair the registers. The check claims equal outputs with the registers free, not paired one to one, and the two designs hold 12,308 and 12,209 register bits. It rests on a relation between the registers that the search found for runs of the tied clock, and such a relation may depend on both domains ticking together, as the crossing between them does. The difference reports list 57 registers of the netlist without partner (scan lockup latches and unused spare flops) and 156 of the reference on which no output rests, with 41 compare points resting on them that were not compared in full. Asked to pair every register by name on the passing netlist (run rehearsal-equiv-tie-trial-2), the check stopped undecided after 85 s with 23,139 registers without partner and 1,344 compare points resting on them.
* The tie joins the two clock nets, so no check under it can tell which clock a register takes. A patch that put a flip-flop on the other clock tree, or moved a spare's clock pin to it, would pass. Ruling that out needs a comparison of the clock of every register pair in the untied designs, and the project has none.

So a pass under the tie does not prove a patch under the block's own clocks, and the tied run is not the check of a metal-only patch. The default of ``rehearsal-equiv`` stays the check with two clocks, which proves the rehearsal (run rehearsal-equiv-1) and has decided no bad input. A difference under the tie shows that the two circuits differ when one clock drives both domains, but not by itself that the block differs. It can follow a failing default run to point at the output that a fault drives, and it replaces neither the bench nor sign-off's checks on the routed netlist. The limit stays listed in the integration notes, section Known limits. The check of pulses on clocks and resets stays off under the tie, as in the default.

Final RTL drop
--------------

The drop's reference model, testbench and design file are the base's with patches in ``eco/drop``, applied with the drop's RTL patch to a copy under ``build/drop/src``. The model holds eight profiles of the five class parameters, picks one by the ACK's class and otherwise computes as the base's model. A write to a base offset of a class parameter writes that parameter in every profile, each profile taking the enabled bytes and keeping its own other bytes, and a read of it returns profile 0. Every ACK carries a random class unless a test sets one, so every run that leaves the profiles at their reset values checks that the drop gives the base's updates and state whatever the classes.

The drop keeps the base's runs and adds one, ``+test=profile_writes``. The table gives what each run adds for the drop.

==========================  ============================================================================================
Run                         What it adds for the drop
==========================  ============================================================================================
``+test=workload``          eight profiles programmed to different values, classes random over all eight on back-to-back ACKs, profile registers and base offsets read beside the 3000 ACKs, which must still be accepted one a cycle
``+test=spacing``           one flow for each spacing from 10 to 20 whose eight ACKs change class from one to the next, with exact latency and the flow read back
``+test=banks``             nothing, profiles at their reset values
``+test=backpressure``      nothing, profiles at their reset values
``+test=init_order``        nothing, profiles at their reset values
``+test=arithmetic``        every parameter of every profile at 0, at all ones and at its reset value over three rounds, neighbouring profiles set apart, then a round of random values, each round with ACKs of every class that depend on every parameter
``+test=registers``         the drop's ID and CONFIG, all 40 profile registers after reset and after writes with every strobe pattern through each alias of address bits [1:0], base offsets against differing profiles, 39 undecoded offsets (+0x14 to +0x1C of each profile, 0x200 and above, gaps below 0x100) read and written with SLVERR and no effect on any register or update, mid-traffic parameter writes placed at each ACK's issue edge
``+test=core_reset``        profile reads and writes among the accesses across every pulse, a one-cycle ``rst_n`` at every offset of a profile write's answer, and a profile write offered from 3 cycles before to 3 after the first low and the first high sample of ``rst_n`` and from 9 before to 3 after the first high sample of ``ack_ready``, each followed by a read and ACKs of that class
``+test=axi_reset``         a profile write offered one ``axi_clk`` cycle before, at and after the first low sample of ``axi_rst_n`` and at, one and two cycles after its first high sample, each read back and followed by ACKs of that class
``+test=random``            profiles at random values, some at the limits of their fields, and strobed writes to profile and base offsets between the phases
``+test=profile_writes``    48 profile writes through profile and base offsets, some strobed, in three bursts of 1200 ACKs, then each field written through its own and its base offset in a stream of ACKs that depend on it, all of the written class behind a profile offset
==========================  ============================================================================================

In the registers and profile_writes runs the scheduler is always ready, so the issue edge of an ACK is the edge 19 cycles before ``rate_valid`` first rises with its update. A write's hold is then the one gap in issue after the write's handshakes. An ACK issued at or before the edge of the handshakes must use the old values, and one issued after the gap, or at or after the edge of the write response, the new ones. The switch point of every write in these runs is therefore exact. Issue must also stop for at least 14 cycles behind each write of the field streams, which follows from the hold until every issued operation has left cycle 13. The bench measured 16 cycles behind every one. The first ACK issued after the hold gave an update that the old value would not have given behind 10 of these 10 writes in Verilator and 8 of 10 in the four-state simulator, whose random sequence differs.

A flow read is compared with every state of the flow from the read command's handshakes to the last operation taken before the state registers are read, because its place among the ACKs accepted while it is pending is free.

Results
~~~~~~~

Before the RTL patch existed, the drop's bench was run against the base RTL. Nine runs failed (workload, spacing, arithmetic, registers, core_reset, axi_reset, both random runs and profile_writes) on profile accesses answered SLVERR and on the base's ID and CONFIG. The banks, backpressure and init_order runs passed, which use no profile and show that the model with every profile at its reset value gives the base's updates for random classes.

With the drop's RTL, all twelve runs pass in Verilator and in the four-state simulator. The figures below are from sign-off's design, bench, coverage and mutants checks on the drop's design file at commit 5c40b5d.

===========================================  ==================================================
Figure                                       Value
===========================================  ==================================================
acks_per_cycle (workload run)                1.0 over 3000 ACKs
latency_cycles (workload run)                19
cycles (workload run)                        4552
runs together (``rtl_simulation_s``)         4.2 s
lines                                        99.7% (774 of 776)
branches                                     99.7% (307 of 308)
mutants, default draw                        28 of 30 over all modules, 19 of 20 in control logic
===========================================  ==================================================

The lines and the branch not reached are the ``default`` arm of the register block's state case, as in the base. The three survivors of the default draw are the base's own (``sweep_row`` bit 3 in cc_sweep, ``issue_command`` with the pending term at 1 in cc_intake, ``axi_request_write`` held at 1 in cc_axi_slave), on lines that the drop's RTL patch leaves as they are. Their reasons are given under Coverage and mutants. Of the other drawn mutants, one was proved equivalent, one was set aside by sign-off's rule for SRAM pins, and all the rest were caught. A second draw (``--seed 2``, same commit) caught 27 of 30 and 20 of 20. Its three survivors are also the base's (the gain sum bit 4 in cc_target, the descriptor load with its condition at 1 and the ``command_taken`` reset value at 1 in cc_intake), again on lines that the drop leaves as they are.

Assertions of the parameter rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop's RTL asserts that a parameter register never takes a new value at an issue edge (``parameter_edge_issue`` in cc_intake), that no operation is in cycles 1 to 9 when it does (``parameter_edge_flight``), and that a profile register changes only at its write's apply edge or in reset (cc_regs). Each was seen to fail on a broken copy of the drop's RTL, kept in ``tests/cases`` as a patch for ``patch -p1`` in ``build/drop/src``:

=======================================  =====================================================================================
Broken copy                              Seen failing
=======================================  =====================================================================================
``drop_no_parameter_hold.patch``         the intake ignores the parameter hold: the profile_writes run fails on its check of the hold (``issue stopped for 0 cycles``), and ``parameter_edge_issue`` fails in ``drop_parameter_edge_tb.sv``, a short bench that offers one ACK at every offset from 0 to 47 cycles after a write
``drop_short_pipeline_busy.patch``       the hold waits only for cycles 1 to 5: ``parameter_edge_flight`` fails in four runs
``drop_base_write_while_waiting.patch``  a base offset write lands while the intake is still draining: the profile-change assertion fails in eight runs
=======================================  =====================================================================================

The three patches were run with the drop's bench in Verilator on the RTL of commit 0d9d54f, and the short bench on the first version of the drop's RTL. Neither is part of ``make`` or CI. With the drop's RTL as it is, the short bench sees no issue at an apply edge, and the first issue after a write comes 2 or more edges later.

Known limits
~~~~~~~~~~~~

* Outside the registers and profile_writes runs, the switch point of a write in traffic is found greedily, as in the base. In the core_reset run the profile writes among the accesses therefore carry the value that the register holds, because the window that an update does not send cannot show on which side of a write its operation fell.
* A write offered while ``axi_rst_n`` is still sampled low is not made, since an AXI master keeps its valids low during reset. The offers at the rising edge start with the first high sample.
* That a profile read does not hold the intake is checked only through the workload run, in which profile reads beside 3000 ACKs leave them accepted one a cycle.
* The ACK held behind a write in the field streams is of the written class, but whether its update depends on the written value is left to its random fields, so the select at the first issue edge after a write is seen in most of those writes, not in all.
* The interface document does not say how a base offset write with a partial strobe treats profiles that differ. The model keeps each profile's bytes outside the strobe, and the drop's RTL agrees.

Seven-bank derivative
---------------------

The derivative's reference model, testbench and design file are the base's with patches in ``eco/7bank``, applied with its RTL patch to a copy under ``build/7bank/src``. The model differs from the base's in ``NUM_BANKS`` and the ``CONFIG`` value alone. The bench takes the flow count from the model, so every run checks 1,792 flows and the range limit at 1,792, and its bank patterns are written in ``NUM_BANKS``, so traffic that stepped through six banks in the base steps through seven. It keeps the base's eleven runs and adds ``+test=seven_banks``.

==========================  ============================================================================================
Run                         What it changes or adds for the derivative
==========================  ============================================================================================
``+test=workload``          3000 ACKs one a cycle over 112 flows stepping through the seven banks in turn
``+test=spacing``           nothing; its idle same-flow pairs (handles 7 x s + 300) all lie in bank 6
``+test=banks``             80-ACK bursts on each of the seven banks
``+test=backpressure``      traffic stepping through seven banks
``+test=init_order``        handles 1535 and 1536, both flows here, 1791 (row 255 of bank 6), 1792 and 2047 by ACK and by command, and flows 0 and 255, which 1792 and 2047 would reach with the row cut to 8 bits
``+test=arithmetic``        nothing
``+test=registers``         ``CONFIG`` 0x00007007 through the model; mid-traffic parameter writes over seven banks
``+test=core_reset``        traffic over seven banks; the sweep of every row checked through one update of each of the 1,792 flows
``+test=axi_reset``         traffic over seven banks
``+test=random``            out-of-range handles drawn from 1792 to 2047
``+test=seven_banks``       ``CONFIG`` field by field; handles 1536 to 1791 one a cycle, each update 19 cycles after its acceptance; each of them initialized by command and updated again; 120 ACKs one a cycle alternating in and out of range (1792, 2047 and 58 others), all accepted one a cycle; out-of-range initialize and read commands answered SLVERR, with ``FLOW_CMD``, the counters and the flows that they would reach left unchanged; a 40-ACK burst on bank 6 and 12-ACK bursts on banks 0 to 5; same-flow spacings 10 to 20 on flows 1539 to 1651, idle with exact latency and inside traffic through the seven banks
==========================  ============================================================================================

In the bursts the scheduler is always ready, so the issue edge of each operation is the edge 19 cycles before ``rate_valid`` first rises with its update. A write is pending for at least 19 cycles after its issue, so the bench fails a burst in which a bank has more than 4 operations issued in any 19 consecutive cycles, and also one in which it never has 4, which would mean that the intake holds before its bound.

Results
~~~~~~~

All twelve runs pass in Verilator and in the four-state simulator (11.3 s together there). The figures below are from sign-off's lock, design, bench, coverage and mutants checks on the derivative's design file (``make 7bank-function``, run 7bank-function-1).

===========================================  ==================================================
Figure                                       Value
===========================================  ==================================================
acks_per_cycle (workload run)                1.0 over 3000 ACKs
latency_cycles (workload run)                19
cycles (workload run)                        3768
runs together (``rtl_simulation_s``)         1.7 s
lines                                        99.7% (752 of 754)
branches                                     99.7% (302 of 303)
mutants, default draw                        28 of 30 over all modules, 19 of 20 in control logic
===========================================  ==================================================

The lines and the branch not reached are the ``default`` arm of the register block's state case, as in the base. The three survivors are the base's own (``sweep_row`` bit 3 in cc_sweep, ``issue_command`` with the pending term at 1 in cc_intake, ``axi_request_write`` held at 1 in cc_axi_slave), on lines that the RTL patch leaves as they are, and their reasons are given under Coverage and mutants. Of the other drawn mutants one was proved equivalent, one was set aside by sign-off's rule for SRAM pins, and all the rest were caught. Other seeds of the draw were not run.

The derivative's bench fails on the base's RTL in nine of its twelve runs, on ``CONFIG``, on flow commands for handles 1536 to 1791 answered SLVERR and on the missing updates of those handles. Only spacing, backpressure and arithmetic, which use no handle above 1535, pass. A copy of the derivative's RTL whose intake takes every handle as in range fails init_order, both random runs and seven_banks, where handles 1792 and 2047 update flows 0 and 255. A copy whose register block takes every flow command handle as in range fails init_order and seven_banks, where initializations of 1792, 2047 and 1903 answer OKAY and send updates. A copy whose ``CONFIG`` reports 6 banks with 1,792 flows fails registers, core_reset, axi_reset and seven_banks. The three broken copies are kept in ``tests/cases`` as patches for ``patch -p1`` in ``build/7bank/src`` (``7bank_intake_range_open.patch``, ``7bank_command_range_open.patch`` and ``7bank_config_six_banks.patch``), and were run with ``scripts/run_bench`` on a copy of the derivative's sources. Neither they nor the base RTL with the derivative's bench are part of ``make`` or CI.

Known limits
~~~~~~~~~~~~

* The issue edges of the bursts are derived from the output with the scheduler always ready, not seen at a port. The cycle in which a write leaves the pending count is not checked, only the bound of 4 over 19 cycles and that the bound is reached.
* Same-flow spacings inside traffic are checked against the model, not for exact timing, because the tracked flow's bank can reach its write bound there and hold the intake.
* A sample of the flows 1536 to 1791 is read back by flow read commands (the first of each bank, every 23rd, the last, and those of the spacing and burst checks), and the rest are checked through their updates.
* The base's runs with fixed handles keep them, so the idle pairs of the spacing run all fall in bank 6 and those of the init_order run in bank 3.

Wide derivative
---------------

The derivative with one wide SRAM a bank runs the base's reference model, testbench and eleven runs unchanged. Only its RTL and design file are patched (``eco/wide``), so every run checks the base's function with state A and state B read from and written to one 128-bit word. ``scripts/run_bench`` takes the design file from ``BENCH_DESIGN`` (default ``design.json``) and the SRAM model from ``SRAM_MASTER`` (default fakeram_256x64, ``model/fakeram_256x128.sv`` for the derivative), and ``scripts/xprop_check`` takes the model in the same way. Sign-off takes it from the derivative's configuration.

Results
~~~~~~~

All eleven runs pass in Verilator and in the four-state simulator (``scripts/run_bench`` on the derivative's design file, 6.4 s together, run wide-bench-4state-1), and ``make wide-xprop`` passed with no unknown sample over 1,615 cycles (run wide-xprop-1). The figures below are from sign-off's lock, design, bench, coverage and mutants checks on the derivative's design file (``make wide-function``, run wide-function-1).

===========================================  ==================================================
Figure                                       Value
===========================================  ==================================================
acks_per_cycle (workload run)                1.0 over 3000 ACKs
latency_cycles (workload run)                19
cycles (workload run)                        3768
runs together (``rtl_simulation_s``)         1.2 s
lines                                        99.7% (752 of 754)
branches                                     99.7% (302 of 303)
mutants, default draw                        28 of 30 over all modules, 19 of 20 in control logic
===========================================  ==================================================

Every figure but the run time equals the base's. The lines and the branch not reached are the ``default`` arm of the register block's state case, as in the base. The three survivors are the base's own (``sweep_row`` bit 3 in cc_sweep, ``issue_command`` with the pending term at 1 in cc_intake, ``axi_request_write`` held at 1 in cc_axi_slave), on lines that the RTL patch leaves as they are, and their reasons are given under Coverage and mutants. Of the other drawn mutants one was proved equivalent (the reset of ``parameter_hold_q`` in cc_intake), one was set aside by sign-off's rule for SRAM pins and scan mode (``scan_en`` at 0 in a bank's ``cc_sram``), and all the rest were caught. Sign-off set aside and redrew 13 drawn mutants by the same rule, against 11 in run 7bank-function-1. Other seeds of the draw were not run.

Kit model
~~~~~~~~~

The kit's simulation model of fakeram_256x128 ORs each write into the old word. All eleven runs fail on it (run wide-kit-bench-1), with 206 update mismatches logged over the eleven runs and 14 wrong ``FLOW_STATE`` words read by flow read commands in the arithmetic and init_order runs. The first mismatch of the workload run is an update of handle 66 with window 72,696 against the model's 67,176, computed from a row that still held the bits of the state written before it::

    ERROR cycle 765: update mismatch for ACK accepted at cycle 746
          expected handle 66 window 67176 pacing e0/m0 paced 0 init 0 decrease 1 host 0 nack 0 top 0x0
          actual   handle 66 window 72696 pacing e0/m0 paced 0 init 0 decrease 1 host 0 nack 0 top 0x0

``make wide-kit-model`` builds the bench on the derivative's RTL with that model, read in place from the kit's platform folder, and runs workload, spacing and arithmetic. It passes only if the bench builds and fails with an update mismatch. In run wide-kit-model-1 all three runs failed and the target passed. Given the corrected model instead (``WIDE_KIT_MODEL=model/fakeram_256x128.sv``), the three runs pass and the target fails (run wide-kit-model-2)::

    wide-kit-model: FAIL, no update mismatch on model/fakeram_256x128.sv (run_bench exit 0)

CI runs ``make wide-kit-model``.

Known limits
~~~~~~~~~~~~

* The order of the two words in the row is not seen at any port. RTL that wrote and read state B in bits 63:0 and state A in bits 127:64 would pass every run, so the row layout of the plan is held by the RTL patch alone.
* Gate-level simulation of the derivative's netlists is left to sign-off's gatesim check, which needs the final layout, and has not been run.
