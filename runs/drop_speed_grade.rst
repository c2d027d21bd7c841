Speed grade of the final RTL drop
=================================

The level ``cc_engine_drop_fast`` is the final RTL drop's RTL laid out at 888.9 ps for ``clk`` and 1,777.8 ps for ``axi_clk``, in the base's slot with the base's pins and the drop's floorplan (the plan, section Speed grade of the final RTL drop). It closed on its own synthesis of the drop's sources and the drop's flow with the grade's settings, in four runs of the layout. The first left one gcell edge over capacity after the tree and failed sign-off on seven input ports without a buffer, the second removed the overflow, the third tried to keep the port buffers under dont_touch and failed at placement, and the fourth, which puts a buffer at those ports again after the placement repair, is the level's layout. No RTL change was made. All layout runs are at 8 threads, and drop-fast-4 was built twice, in a working copy and in the project's checkout at commit d61f498, with the same final DEF (0a0ced02).

Runs
----

Setup is the worst slack at SS and hold the worst at FF, the flow's figures after the ECO unless a sign-off run is named. Placement figures are the flow's estimates; the classes are those of ``make drop-fast-path-classes`` at 52.3 ps (near, failing, worst). The crossing class is read after the tree, on the tree's database with the placement's wire estimate and propagated clocks, within 200 ps, because no crossing lies within 52.3 ps. Overflow counts the gcell edges over their adjusted capacity in the global route after the clock tree. Hold buffers are those of the repair after the tree, the delay cells at the crossing sources, the global route's repair and the ECO (``make drop-fast-hold-classes`` for drop-fast-4; for drop-fast-1 and -2 only the tree's and the ECO's counts were kept). The SRAM clock lead is the least lead of an SRAM over its earliest input register at FF on the extracted final layout, from the clock report. The first column is the drop's own layout (run drop-spares-1, final DEF 9f72f7b0) timed under the grade's constraints at placement (run drop-at-grade-place) and its sign-off figures at 941.2 ps.

======================  ======================  ======================  ======================  ======================  ======================
Figure                  drop at 888.9 ps        drop-fast-1             drop-fast-2             drop-fast-3             drop-fast-4
======================  ======================  ======================  ======================  ======================  ======================
what changed            the drop's layout       the level's synthesis   five-input AO32 cells   every port buffer       input ports without a
                        timed at the grade's    and first layout        padded                  under dont_touch        buffer after the
                        period                                                                                          placement repair get
                                                                                                                        one again (final)
setup at placement      -28.1 ps                +20.0 ps                +21.2 ps                -43.6 ps                +20.2 ps
failing endpoints at    92: 27 multiplier       0 (near: 153, 92, 9,    0                       17 (not classed)        0 (near: 154, 91, 9,
placement, by class     halves -20.7 ps, 38     5 I/O, 24 other;                                                        5 I/O, 24 other;
                        excess products -21.9   worst +20.0 ps)                                                         worst +20.2 ps)
                        ps, 3 reciprocal -7.8
                        ps, 24 other -28.1 ps
crossing class after    .                       not read                162 within 200 ps,      .                       147 within 200 ps,
the tree                                                                worst +41.2 ps, profile                         worst +67.2 ps, profile
                                                                        writes +175.4 ps                                writes +182.5 ps
crossing delay cells    131 (the drop's)        119 + 3 in the ECO      127                     .                       117
overflow after the      .                       1 (M2, at 74.1, 55.3    0                       .                       0
tree                                            um)
final setup             +37.6 ps at 941.2 ps    +31.2 ps; +42.1 ps      +19.8 ps                stopped at the tree     +22.3 ps; +26.9 ps
                        (drop-signoff-2)        sign-off                                        (scan reorder)          sign-off
final hold              +1.7 ps                 +10.0 ps; +7.8 ps       +10.0 ps                .                       +9.5 ps; +7.2 ps
                                                sign-off                                                                sign-off
sign-off                PASS (941.2 ps)         FAIL (electrical: 7     not run: the same       .                       PASS, 29 checks
                                                ports without a         ports lack their                                (drop-fast-signoff-2)
                                                buffer; record)         buffers
SLVT share              6.9%                    10.7%                   8.7%                    .                       9.7%
SLVT in the cones of    15.4% (placement)       .                       .                       .                       19.2% (placement)
the 92 endpoints
cell area               8,390.5 um2             8,479.8 um2             8,489.5 um2             .                       8,455.0 um2
utilization             52.5%                   53.1%                   53.2%                   .                       52.9% (51.9% placed)
SRAM clock lead at FF   .                       .                       .                       .                       63.7 ps
phase window at FF,     .                       .                       .                       .                       62.6 / 39.6 ps
lag / lead
hold buffers            .                       497 + 119 + ? + 25      621 + 127 + ? + 28      .                       682 + 117 + 83 + 30
power                   94.3 mW (drop-power-1)  100.2 mW                .                       .                       99.9 mW
======================  ======================  ======================  ======================  ======================  ======================

No layout of the level had a failing endpoint at placement except drop-fast-3, or after the ECO. Run drop-fast-signoff-1 also failed ``record``, since the level had no row of figures yet; drop-fast-signoff-2 wrote it (``--record``).

Paths at placement (drop at 888.9 ps, drop-fast-1)
--------------------------------------------------

The drop's placed layout, timed under the grade's flow constraints with placement parasitics (``make path-classes REVISION=drop CLASS_SDC=constraints/fast/flow.sdc``, run drop-at-grade-place), fails 92 ``clk`` endpoints by up to 28.1 ps, total -1,075.9 ps: the update loops' and the pacing's multiplier halves and their sums (27, ``u_fabric_update.decrease_high_c11``, -20.7 ps), the target unit's excess products (38, ``host_excess_product_c6``, -21.9 ps), the reciprocals (3, -7.8 ps) and the delay split's fabric delay (24, ``u_delay.fabric_c2``, -28.1 ps). No SRAM path, forwarding select or crossing is within 52.3 ps, and the two I/O endpoints are the register block's read data at +47.8 ps. These are the grade's classes, in the same places, so the grade's first lever applied. The level's own synthesis at 888.9 ps and the repair at placement spend SLVT on those cones: on the level's placement, the fan-in cones of the 92 endpoints hold 11,010 cells of which 2,110 are SLVT (19.2%), against 1,687 of 10,961 (15.4%) in the drop's placement (runs drop-fast-cones-4 and drop-cones-place, ``CLASS_CONES``), and every one of the 92 endpoints meets timing, the worst within 52.3 ps at +20.2 ps (``host_excess_high_c5``). The whole block's share is 9.7% of cells at the end, against the 28% allowed and the grade's 10.4%. Sizing, placement of the loop's stages and clock skew were not needed, and no RTL retiming was made.

Overflow after the tree (drop-fast-1, drop-fast-2)
--------------------------------------------------

drop-fast-1's global route after the tree ended its extra iterations with one M2 edge over capacity (17 of 16 tracks) at x 74.1 to 74.7, y 55.3 to 55.9 um, under the SRAM row, where 17 nets cross. Of the 205 cells in the 9 x 7 um around it, 49 are bank 0's scan flops and 23 are AO32x1 cells, against 3 in the drop's layout at the same place. Synthesis at the grade's period maps the drop's selects onto 3,825 five-input AO32x1 cells against the drop's 2,888, and onto 1,699 eight-input OA332 cells against 2,381. The OA332 cells are padded by a free site on either side, the AO32 cells were not, so the pins gathered in the band where the bank traffic comes down from the SRAMs. drop-fast-2 pads the AO32 cells as the cells of six or more inputs are (``PLACE_PADDING_MORE`` in ``flow/drop_fast.mk``), and its global route after the tree and that of drop-fast-4 have no edge over capacity. The padding adds no cell area.

Port buffers (drop-fast-1 to drop-fast-4)
-----------------------------------------

Sign-off failed drop-fast-1 on ``electrical``: seven ``axi_wdata`` inputs (bits 1, 2, 3, 5, 6 and two more) met logic with no buffer between. In the flow, the ports get their buffers at global placement (225 input buffers), and the setup repair at placement, whose moves take out buffers and rebuild cones of logic, left these inputs without them, although their paths end at the AXI slave's write data register with about 670 ps of slack. drop-fast-2's placement lacks the same buffers. drop-fast-3 put every buffer on a port under dont_touch before the repair, which also bars their sizing: placement ended with 17 endpoints failing by up to 43.6 ps, and the clock tree stage stopped where the scan chain reorder had to disconnect a ``scan_out`` buffer. drop-fast-4 leaves the repair as it is and then gives each input port whose net reaches anything but one buffer a buffer of the flow's port cell again (``PLACE_PORT_BUFFERS_AGAIN``, ``flow/place_repair.tcl``): 28 ports, ``ack_desc[0]`` to ``[10]`` among them, and sign-off's ``electrical`` passes with 13 of 13 items.

Crossings after the tree (drop-fast-2, drop-fast-4)
---------------------------------------------------

The crossings from ``axi_clk`` to ``clk``, which include every write into the profile registers in ``cc_regs``, were read on the tree's database, where the delay cells that carry their hold at FF are in (runs classes-cts-drop-fast-2 and classes-cts-drop-fast-4, ``CLASS_ODB`` and ``CLASS_SDC`` of the tree's results). None lies within 52.3 ps of failing in either. In drop-fast-4, 147 crossing endpoints lie within 200 ps; the worst are the status reads from the AXI slave's request address into ``u_regs.clk_read_data`` (+67.2 ps), and the profile register writes, which end at the enables of the profile lanes' clock gates, start at +182.5 ps. The flow put 117 delay cells at 50 crossing source registers after the tree, and the ECO none. On the final layout the clock report reads the phase window at 62.6 ps lag and 39.6 ps lead of ``axi_clk`` at FF and 128.8 / 82.4 ps at SS, against 30 ps each way, with the timer adding the constraints' 30 ps allowance between the clocks. The delay cells stay.

Final layout (drop-fast-4)
--------------------------

.. image:: cc_engine_drop_fast_small.png
   :width: 640

The picture is the final layout of run drop-fast-4 (``runs/cc_engine_drop_fast_routed.png`` at full size, ``runs/cc_engine_drop_fast_units.png`` by unit). Its frozen items (ports, pins, pin order, outline) show no change against the base's final layout. The project's own checks on the final layout all pass: floorplan (36 of 36: utilization 52.9%, band 51.5% to 54.5% routed; 51.9% on the placed layout against its placed band of 47.7% to 54.0%), spares (40 groups, worst 15.94 um over the rows and 12.23 um over the registers, the same as the drop's placed and final layouts, on the level's placed and final layouts, runs spares-drop-fast-4 and spares-drop), Vt (9.7% SLVT), scan shift (16 chains of 754 to 755 flops flushed against the order traced on the final database, one lockup latch, beside its capturing flop on its launching flop's ``clk`` leaf net, runs/lockup_latches.txt), unknown outputs and the clock report (SRAM clock lead at FF at least 63.7 ps, no hold buffer on an SRAM input, port registers within 4.9 ps of their mean at FF; sign-off reads 8.4 ps at SS). The clock report takes each arrival midway between its early and late value, as for every level; with the early SRAM clock against the late register, its OCV column, the least lead at FF is 46.9 ps, at bank 0's second SRAM. Hold buffers by path (run hold-classes-drop-fast-4): 576 on input-port paths, 173 on crossings (117 of them the crossing delay cells), 97 on other register paths and 66 on scan shift, 912 in all, none on an SRAM input.

Sign-off excerpt of run drop-fast-signoff-2 (``runs/signoff_excerpts/drop-fast-signoff-2_timing.txt``, written by ``scripts/signoff_excerpt``)::

    pass slack setup/func/SS: 0.026861 ns (at least 0), u_datapath.u_host_update.increase_low_c7[0]$_DFF_P_/QN to u_datapath.u_host_update.step_c8[21]$_DFF_P_/D
    pass slack hold/func/FF: 0.007249 ns (at least 0), u_axi_slave.axi_request_data[9]$_DFFE_PP_/QN to u_regs.command_handle[9]$_SDFFE_PP0P_/D
    pass clocks port_skew/func/SS/clk: 0.008375 ns (at most 0.044444), g_bank[3].u_bank.g_entry[0].word[8]$_DFF_P_/CLK at 0.2781, mean 0.2698; 0 of 514 port registers over
    pass clocks slew/func/TT: 31.42 ps (at most 60), scan_lockup_15_0/CLK; 0 of 12066 pins over
    pass ir drop/VDD: 1.1857 % (at most 2), 8.3 mV at g_bank[3].u_bank.u_sram_b.u_ram (141.222, 90.288)
    pass ir drop/VSS: 1.0521 % (at most 2), 7.37 mV at g_bank[0].u_bank.u_sram_a.u_ram (15.542, 89.904)
    SIGNOFF PASS cc_engine_drop_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS (+26.9 ps) is the host update loop's multiply: from the low half's partial product ``increase_low_c7`` to the sum of the halves ``step_c8``, the multiplier-halves class that the grade's levers address; it is limited by the loop's multiply at one stage a cycle. The worst hold path at FF (+7.2 ps) is an ``axi_clk`` to ``clk`` crossing, the AXI slave's request data into the register block's command handle, limited by the phase allowance: the constraints add 30 ps to the hold uncertainty between the clocks, and the delay cells at the crossing sources and the repairs pad these paths to the flow's 10 ps margin, and sign-off's own extraction puts the worst hold 2.3 ps under the flow's worst (+9.5 ps). The mean clock arrivals at FF are 153.4 ps for ``clk`` and 155.5 ps for ``axi_clk``.

Power and energy
----------------

Sign-off's power at the drop's workload (the locked bench's workload run at each level's periods, TT), against the drop's own sign-off figures, read first for this comparison (run drop-power-1, ``signoff run signoff/cc_engine_drop.toml --only power`` on the drop's released layout, 9f72f7b0):

==========================  =====================  =====================
Figure                      Drop (drop-power-1)    Drop's grade
                                                   (drop-fast-signoff-2)
==========================  =====================  =====================
clk period                  941.2 ps               888.9 ps
total power                 94.31 mW               99.89 mW
SRAMs                       71.98 mW               76.23 mW
clock network               5.36 mW                5.62 mW
registers                   12.88 mW               13.69 mW
combinational               4.09 mW                4.33 mW
leakage                     1.66 mW                1.69 mW
workload time               4,791.6 ns             4,516.9 ns
energy at the workload      451.9 nJ               451.2 nJ
==========================  =====================  =====================

The workload runs the same cycles at both grades (4,552 bench cycles), so the time falls with the period (by 5.7%) and the power rises by 5.9%: the energy is the same within 0.2%. The SRAMs take 4.25 mW more, of which 2.16 mW is the charge of 3.18 mW against 3 mW for each of the twelve, and the rest the Liberty view's clock energy at the higher rate. Clock network, registers and combinational logic rise with the clock rate (by 4.8%, 6.3% and 5.9%), and leakage by 1.5%, with 9.7% of cells SLVT against 6.9%.
