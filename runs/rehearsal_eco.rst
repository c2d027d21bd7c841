Metal-only ECO of the rehearsal change
======================================

The rehearsal change moves the drop's profile window from 0x100 to 0x200 and adds the read-only register ``PROFILE_STATUS`` at 0x070 (interface document, section Rehearsal change). It rehearses the metal-only path that the approval of the drop's profile register map may need. No customer asked for it, and it ships in no revision. It was made on the drop's final layout of run drop-spares-1 with spare cells and wiring only, by ``make rehearsal-eco`` (runs rehearsal-1 to rehearsal-5), and signed off in run rehearsal-signoff-3.

Stages
------

==========================  =====================================================================================
Stage                       What it does
==========================  =====================================================================================
1, functional patch         synthesizes the patch logic (``eco/rehearsal/delta.sv``) onto the spare masters alone,
                            gives each of its cells a free spare, and writes the edits and the patched netlist
2, routing                  makes the edits on the routed database inside an incremental global route, removes
                            the wires of every touched net, routes them, and fails if any cell differs in name,
                            master, place or orientation from the drop's layout, fill included
3, timing                   extracts the patched layout and fails on any setup or hold miss at either corner
4, GDS                      the flow's final report and GDS of the patched layout
==========================  =====================================================================================

The patch logic states the change against nets of the drop's routed netlist, named in ``eco/rehearsal/bindings``: the outputs of the address, state, reset and toggle registers, ``rst_n`` behind its input buffer, and the data inputs of ``clk_error`` and of ``clk_read_data`` bits 0, 1, 2 and 8, which it takes over. ``PROFILE_STATUS`` is read where the drop answered SLVERR: its bits are ORed into the four data inputs and the error is cleared, both only on a read of 0x070 taken by the register block, where the drop's read data is 0. The window moves without a gate. The register block's decode sees address bits 8 and 9 exchanged, which maps the new window onto the old one and the old window onto undecoded space, so the loads of the two address registers that lead into the ``clk`` domain change over, each to the other bit in the same polarity: three gate inputs on each register's output and one behind the inverter of bit 8, which takes the output of bit 9's inverter. The loads that lead back into the ``axi_clk`` domain, among them the registers' own hold multiplexers, and the scan links stay. The four status bits are spare scan flops, which keep their chain and scan enable, so the new register is scanned like every other.

Results
-------

Synthesis of the patch logic gave 47 cells: 19 AND2x2, 8 INVx2, 5 NOR2x1, 4 AO21x1, 3 AO22x1, one each of NAND2x1, AOI21x1, OAI21x1 and XOR2x1, and 4 flip-flops. All 47 took spares in seven groups over the register block (g39 20, g16 10, g38 7, g13 5, g17 3, g14 1, g37 1). Stage 2 of run rehearsal-5 routed 81 nets again: 43 new nets, the tie nets of the seven groups, the two address nets and the output of bit 9's inverter, the register outputs that the patch reads and the five data nets that it takes over. The router also moved the wiring of two neighbours that the patch did not touch (``_015812_`` and ``net4415``). No cell was added, removed, resized or moved, and detailed routing ended with no violation.

``scripts/eco_wiring`` compares the nets of the two DEFs: 43 nets added, none removed, 40 with other wiring. The wiring of those 83 nets by layer, in um:

=======  =======  =======
Layer    before   after
=======  =======  =======
M2       107.3    240.0
M3       101.5    315.1
M4       26.4     300.2
M5       39.3     248.7
M6       0.3      66.5
M7       47.2     92.7
=======  =======  =======

Wires and vias changed on M1 (vias only) to M7. M8 and M9 (power), the cells and the fill are the drop's, as sign-off's ``frozen`` check confirms below.

Runs
----

=================  ===========================================================  ===============  =============
Run                Change                                                       Setup, SS        Hold, FF
=================  ===========================================================  ===============  =============
drop-spares-1      the drop's final layout, before the ECO                      +37.6 ps         +1.7 ps
rehearsal-1        nearest free spare to the mean of the placed neighbours      -34.1 ps         +3.7 ps
rehearsal-2        swaps and moves while they shorten the weighted distance     +0.4 ps          +5.1 ps
rehearsal-3        pins of the routed netlist weigh eight times a patch cell    +12.0 ps         +5.1 ps
rehearsal-4        the window move on the ``clk``-domain loads alone            +7.2 ps          +5.1 ps
rehearsal-5        ``rst_n`` taken behind its input buffer                      +11.5 ps         +5.1 ps
=================  ===========================================================  ===============  =============

The drop's figures are sign-off's (run drop-signoff-2). The rehearsal's are the flow's own extraction in stage 3. Sign-off's figures for run rehearsal-5 are given under Checks.

Run rehearsal-1 gave each cell the nearest free spare to the mean place of its neighbours, the cell with most placed neighbours first. It missed setup at SS by 34.1 ps on ``clk_read_data[8]``, whose new AO21 had landed 23 um from the register in group g39 while the drop's path into that bit had 62.4 ps to spare: the old driver then drove a long wire to the AO21 and the AO21 a long wire back. Run rehearsal-2 kept swapping two cells of a master, or moving a cell to a free spare, while that shortened the weighted distance to the neighbours. The AO21 of bit 8 moved beside its register, and setup came to +0.4 ps, now on bit 0, whose AO21 sat 16 um away. Run rehearsal-3 weighs the pins of the routed netlist eight times a patch cell rather than three, so that a cell which drives or reads an existing register sits near it, and met setup with 12.0 ps.

Run rehearsal-3 still exchanged every load of the two address registers' outputs. Its sign-off (run rehearsal-signoff-1) failed ``rtl`` on the next state of ``axi_request_address[8]`` and ``[9]``, and ``gatesim`` in 9 of its 24 runs (for example ``read of 0x201: data 0x00001f40, expected 0x00001fa1``): the exchange had also moved the registers' own hold multiplexers, so each register took the other's value while it held. Run rehearsal-4 exchanges only the loads that lead into the ``clk`` domain, found by their fan-out, and passes through the inverter of bit 8, whose loads lead into both domains. Its sign-off (run rehearsal-signoff-2) failed ``electrical`` on one port, ``rst_n``, which the patch's NAND2 read straight from the port net: the binding had taken the port's own net. Run rehearsal-5 takes an input port behind the buffer on its net. Stage 3 needed no repair in any of the runs.

The spare plan was changed once, before the layouts of release 1.1. The first synthesis of the patch logic, on a trial layout whose groups held one AND2x2 each, asked for 19 two-input ANDs, which would have come from 19 groups across 100 um. The groups over the register block and the AXI4-Lite slave were given the register composition (four AND2x2, four NAND2x1, four NOR2x1 and more of the rest, the plan's section Spare cells) before the layouts were built again, and the change itself stayed as written.

Checks
------

Sign-off ran on the layout of run rehearsal-5 with its own configuration, ``signoff/cc_engine_rehearsal.toml`` (run rehearsal-signoff-3). Every check passed but ``record``, which had no row of figures for the rehearsal yet: 29 passed, among them ``equiv`` against the rehearsal's synthesized netlist, ``rtl`` against its RTL, ``gatesim`` in all 24 runs, ``electrical``, ``drc`` and ``lvs``, and ``frozen`` with its five items:

::

  base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81

Its worst setup slack is +36.7 ps at SS and its worst hold slack +1.7 ps at FF, against +37.6 ps and +1.7 ps for the drop (run drop-signoff-2): the patch's paths are not the worst of the layout at sign-off. Its figures were then added to ``runs/signoff.csv``. In the release clone (run release-1.1-rehearsal) the same layout, rebuilt byte for byte, ended ``SIGNOFF PASS`` with 30 checks, record included (runs/release_1_1.rst).

Equivalence before routing
--------------------------

``make rehearsal-equiv`` compares the patched netlist of stage 1 with the rehearsal's RTL. It first ended undecided twice, on the netlist of run rehearsal-1 with the rehearsal's synthesis as hints after 1,200 s, and on that of run rehearsal-4 with the drop's synthesis as hints after 1,129 s. The check pairs registers by name, and the four new registers sit in spare flops whose names (``spare_g38_flop_1`` and so on) match no register of the RTL.

The check is now given that correspondence. ``scripts/eco_register_map`` reads the report of stage 1, which names the spare that each patch cell took, finds the register of each patch flip-flop in the rehearsal's synthesized RTL, and writes ``build/rehearsal/eco/register_map.txt`` with the output pin and its polarity. The equivalence check reads a copy of the patched netlist in which the four spares carry the names that synthesis gives their registers. The layout and stage 1's files keep their own names, and stage 1 was not run again.

=================  ==========================================  ==============================================
Spare flop         RTL register                                Output pin
=================  ==========================================  ==============================================
spare_g38_flop_1   ``u_regs.profile_last[0]``                  QN, inverted (the spare scan flop has no Q)
spare_g13_flop_1   ``u_regs.profile_last[1]``                  QN, inverted
spare_g39_flop_1   ``u_regs.profile_last[2]``                  QN, inverted
spare_g39_flop_0   ``u_regs.profile_written``                  QN, inverted
=================  ==========================================  ==============================================

The hints now come from the rehearsal's own synthesis, because the drop's stages lead from the drop's RTL. The runs below are on the netlist of run rehearsal-5, on 8 threads with the budget of 1,200 s, and only exit code 0 passes. Each of the two inputs alone left the check undecided, and both together decided it:

=========================  ===============  ======================  ==========================  ===========
Run                        Register map     Hints from              Result                      Time
=========================  ===============  ======================  ==========================  ===========
rehearsal-equiv-trial-1    given            the drop's synthesis    undecided, exit code 2      1,032 s
rehearsal-equiv-trial-2    none             the rehearsal's         undecided, exit code 2      1,113 s
rehearsal-equiv-1          given            the rehearsal's         equal, exit code 0          23 s
=========================  ===============  ======================  ==========================  ===========

In run rehearsal-equiv-trial-2 the hints left open only the inputs of the four read data registers that the patch drives (``u_regs.clk_read_data[0]``, ``[1]``, ``[2]`` and ``[8]``). Run rehearsal-equiv-1 was ``make rehearsal-equiv`` at commit dfde4a0 and took 30 s in all, the reference of the RTL included. The check's own verdict lines are kept in tools/README.rst.

The check was also run on two copies of the patched netlist, each with the inputs of one patch gate exchanged (tests/cases, doc/verification.rst). Both failed, but only because no proof was found within the budget. Neither run showed a difference, and in run rehearsal-equiv-bad-2 the hints served for no compare point once the fault was in. So a failing run of this check does not tell a faulty patch from a correct one that it could not prove, as in the undecided runs above. No run has shown that the check finds a counterexample to a fault of the patch.

=========================  =================================================  ==========================  ===========
Run                        Bad input                                          Result                      Time
=========================  =================================================  ==========================  ===========
rehearsal-equiv-bad-1      ``rehearsal_equiv_ao22_swapped.patch``             undecided, exit code 2      1,200 s
rehearsal-equiv-bad-2      ``rehearsal_equiv_read_data_swapped.patch``        undecided, exit code 2      1,200 s
=========================  =================================================  ==========================  ===========

The runs below were made in the working build of release 1.3. There ``make drop-eco`` rebuilt the drop's final layout byte for byte (the SHA-256 of its DEF begins 9f72f7b0, as in release 1.2), and stage 1 and the passing check were run again (run rehearsal-equiv-3, equal in 20 s of checking and 25 s in all). Run rehearsal-equiv-bad-2b repeated bad-2 so that its report could be read. A third bad input, ``rehearsal_equiv_error_inverted.patch``, feeds the AND2 that clears the error on a read of ``PROFILE_STATUS`` (``spare_g39_and2_2``) from the status read (``eco__031``) in place of its complement (``eco__036``), so the first write to an undecoded offset would be answered OKAY. Trials 3 and 4 put a fault into the rehearsal's synthesized netlist instead (``u_regs.profile_written`` fed from its own inverted output) with a budget of 400 s. Trials 4 to 6 ran copies of the check's job with the reset counting a tick of each clock, which the project's recipe does not do, and trial 6 also without hints. All ran on 8 threads, one at a time.

=========================  ====================================  ================  ===========  ======================  ===========
Run                        Netlist and fault                     Reset counts      Hints        Result                  Time
=========================  ====================================  ================  ===========  ======================  ===========
rehearsal-equiv-trial-3    synthesized, ``profile_written``      no tick           rehearsal's  undecided, exit code 2  392 s
                           toggling
rehearsal-equiv-trial-4    the same                              a tick of each    rehearsal's  undecided, exit code 2  400 s
rehearsal-equiv-bad-2b     patched, ``read_data_swapped``        no tick           rehearsal's  undecided, exit code 2  1,197 s
rehearsal-equiv-trial-5    patched, ``error_inverted``           a tick of each    rehearsal's  undecided, exit code 2  1,200 s
rehearsal-equiv-bad-3      patched, ``error_inverted``           no tick           rehearsal's  undecided, exit code 2  1,193 s
rehearsal-equiv-trial-6    patched, ``error_inverted``           a tick of each    none         undecided, exit code 2  1,197 s
=========================  ====================================  ================  ===========  ======================  ===========

Every run found a difference at one output and confirmed none. Where the reset counts no tick, the report adds that the difference holds only if ``clk`` and ``axi_clk`` do not tick in step at first, which the block never does, because a reset of several ticks is counted only where one clock drives every register. A reset that counts a tick of each clock removed that qualifier only in trials 4 and 5, where the hints were given. Trial 6, without hints, gave it again. In every run with hints they served no compare point once the fault was in (49,641 left undecided on the synthesized netlist and 49,754 on the patched one, from ``ack_ready`` on). On the synthesized netlist of trial 3 the report's one suspect was the data input of ``u_regs.profile_written``, the faulty register. On the patched netlist it named no patch cell, but 5,902 points (bad-2b) and 5,900 points (bad-3) led by bank 0's SRAM pins, with registers paired by behaviour. No bad input has been decided, and the limit is listed in the integration notes. The verdict lines are given with the others in tools/README.rst.

The last runs drive ``axi_clk`` from ``clk`` in both designs and in the hints (``make rehearsal-equiv REHEARSAL_EQUIV_TIE=1``), so that one clock drives every register and the reset counts four of its ticks. They were made in the same build, on the netlist of run rehearsal-5, on 8 threads with the budget of 1,200 s, one at a time. The pairing figures are those of the report: on all four the two designs hold 12,308 and 12,209 register bits, and every difference report lists the same registers without partner, 57 of the netlist (scan lockup latches and unused spare flops) and 156 of the reference on which no output rests, with 41 compare points resting on them.

=========================  =====================  ================================  ==========  ========  ===================================
Run                        Bad input              Result                            Checking    In all    Pairing
=========================  =====================  ================================  ==========  ========  ===================================
rehearsal-equiv-tie-1      none                   equal, exit code 0                20 s        57 s      registers free, not one to one
rehearsal-equiv-tie-bad-1  ``ao22_swapped``       differs at ``axi_rdata[0]``,      about       964 s     57 and 156 without partner,
                                                  exit code 1                       925 s                 41 points
rehearsal-equiv-tie-bad-2  ``read_data_swapped``  differs at ``axi_rdata[0]``,      892 s       924 s     57 and 156 without partner,
                                                  exit code 1                                             41 points
rehearsal-equiv-tie-bad-3  ``error_inverted``     differs at ``axi_rresp[1]``,      995 s       1,031 s   57 and 156 without partner,
                                                  exit code 1                                             41 points
=========================  =====================  ================================  ==========  ========  ===================================

The reports of bad-2 and bad-3 place the difference in time frame 528 after the reset and give only part of its witness. The report of bad-1 was overwritten by that of bad-2 before it was kept, so its checking time is read from the progress lines of its log. Run rehearsal-equiv-tie-bad-1b repeated it so that its report could be read: it differs at ``axi_rdata[0]`` in time frame 544, with the same pairing figures, after 1,006 s of checking and 1,042 s in all. In trial 1 of the tie (rehearsal-equiv-tie-trial-1) the hints kept ``axi_clk`` as an input and were read for no stage, and the passing netlist ended undecided after 1,037 s. Trial 2 ran the job of run tie-1 with every register to be paired by name, and stopped undecided after 85 s with 23,139 registers without partner. Every bad input is decided under the tie, but the pass under the tie does not pair the registers one to one and cannot see which clock a register takes, so it does not prove a patch under the block's two clocks (the verification document, section Rehearsal change). The check keeps its two clocks, and the limit stays listed. The tied runs are kept in ``build/rehearsal/equivalence_tie_runs``, one folder a run.

Sign-off's ``equiv`` and ``rtl`` checks decide the same question on the final netlist, and passed.
