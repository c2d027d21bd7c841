Hand-off views
==============

The hand-off views of a level are written by ``make views`` from its final database, and the layout is not rebuilt for them. The views of release 1.2 are those of run views-12, which wrote all three levels in the release build, release 1.3 adds the seven-bank derivative's of run views-13, and release 1.4 the wide derivative's of run views-14-wide and the seven-bank derivative's of its new layout, run views-14-7bank. Runs views-4 (base), views-5 (drop) and views-6 (speed grade) wrote them earlier from the same three layouts, and runs views-1 to views-3, below, from layouts of release 1.0 and before.

Release 1.5 (run views-15-drop-fast)
------------------------------------

``make views-drop_fast`` wrote the drop's speed grade's views from the final database of run drop-fast-4 in the working build at commit d2c1906, a layout that the release 1.5 build rebuilt byte for byte (runs/release_1_5.rst), and passed: the netlist view has 50,550 cells and 403 ports, the LEF is 228.000 x 114.000 um with the supply pins VDD and VSS, and every view has the 403 signal pins of the netlist. The chain order traced on the final database lists 16 chains of 754 or 755 flops with one lockup latch, and the shift simulation of the netlist view flushed all 16 against it (11 s). Each Liberty view was written in a session of its own corner, from the grade's SDC files (``constraints/fast``). The crossing slacks of the Liberty sessions, with both clocks ideal and aligned at the ports, the 30 ps allowance included:

==========================================  =========  =========  =========
Path, worst slack (ps)                      SS         TT         FF
==========================================  =========  =========  =========
clk to axi_clk, setup                       270.0      304.9      323.7
clk to axi_clk, hold                        102.0      58.2       33.8
axi_clk to clk, setup                       90.9       300.6      349.7
axi_clk to clk, hold                        55.5       29.0       11.0
==========================================  =========  =========  =========

The worst crossing hold at FF ends at ``u_regs.command_handle[9]``, the path that is also sign-off's worst hold (+7.2 ps in run drop-fast-signoff-2, with the built trees and extraction), and the worst crossing setup at SS at ``u_regs.clk_read_data[11]``.

Release 1.4 (runs views-14-wide and views-14-7bank)
----------------------------------------------------

``make views-wide`` wrote the wide derivative's views from the final database of run wide-7 in the working build, and ``make views-7bank`` wrote the seven-bank derivative's again from the final database of run 7bank-4, which replaces release 1.3's layout. Both passed:

==========================================  =========================  =========================
Figure                                      wide (views-14-wide)       seven banks (views-14-7bank)
==========================================  =========================  =========================
signal pins in every view, as the netlist   403                        403
netlist view                                48,876 cells               50,594 cells
LEF                                         228.000 x 114.000 um       240.192 x 120.096 um
scan chains                                 16 of 713 or 714 flops,    16 of 746 or 747 flops,
                                            one lockup latch           one lockup latch
chains flushed by the shift simulation      16 (20 s)                  16 (75 s)
crossing hold at FF, clk to axi_clk         +10.6 ps                   +28.7 ps
crossing hold at FF, axi_clk to clk         +26.5 ps                   +10.9 ps
==========================================  =========================  =========================

Each Liberty view was written in a session of its own corner, from the base's SDC files, which both derivatives share. The views of the base, the drop and the grade are those of release 1.2 (run views-12), whose layouts release 1.4 rebuilt byte for byte (``runs/release_1_4.rst``). As before, the Liberty views were read back for their pins only.

Seven-bank derivative of release 1.3 (run views-13)
---------------------------------------------------

``make views-7bank`` wrote the derivative's views from the final database of run 7bank-3 in the working build at commit 90c2230, a layout that the release 1.3 build rebuilt byte for byte, and passed. Every view holds 403 signal pins, as the netlist, the LEF is 240.192 by 120.096 um with supply pins VDD and VSS, the chain order file lists 16 chains of 746 or 747 flops (11,946 in all) and one lockup latch, and the shift simulation of the netlist view flushed all 16 chains in 23 s. Its Liberty sessions, one corner a session, gave the crossing slacks that the integration notes list under Clocks, with ``axi_clk`` to ``clk`` hold +14.1 ps and ``clk`` to ``axi_clk`` hold +27.3 ps at FF. The views of the base, the drop and the grade are those of release 1.2 (run views-12), whose layouts release 1.3 rebuilt byte for byte. As before, the Liberty views were read back for their pins only.

Release 1.2 (run views-12)
--------------------------

In the release 1.2 build (``runs/release_1_2.rst``), ``make views`` wrote the views of the base, the drop and the grade from the final databases that the build had made, which are byte for byte those of runs spares-1, drop-spares-1 and fast-3, in 197 s on 4 threads, and passed:

=====================================  =========================  =========================  =========================
Figure                                 base                       drop                       grade
=====================================  =========================  =========================  =========================
netlist view                           47,871 cells, 403 ports    49,325 cells, 403 ports    49,026 cells, 403 ports
signal pins, LEF and each Liberty      403, as the netlist        403, as the netlist        403, as the netlist
LEF outline and supply pins            228.000 x 114.000 um,      228.000 x 114.000 um,      228.000 x 114.000 um,
                                       VDD VSS                    VDD VSS                    VDD VSS
scan chains traced                     16 of 712 to 713 flops     16 of 754 to 755 flops     16 of 712 to 713 flops
lockup latches                         1                          1                          1
shift simulation                       16 chains flushed, 14 s    16 chains flushed, 12 s    16 chains flushed, 14 s
=====================================  =========================  =========================  =========================

The crossing slacks of the Liberty sessions, one corner a session, equal those of runs views-4, views-5 and views-6 to the tenth of a picosecond; the integration notes give them under Clocks. As before, the Liberty views were read back for their pins only, and no tool for test pattern generation read the chain order files.

Release 1.0 and before (runs views-1 to views-3)
------------------------------------------------

Runs views-2 and views-3 are the views of the two layouts of release 1.0. Run views-1 wrote the base's views from an earlier layout, which runs views-2 and views-3 replace.

Both revisions at release 1.0 (runs views-2 and views-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` at commit 0afa63b wrote both revisions one after the other, in 165 s on 4 threads, and passed. Run views-2 is the base revision, read from the ECO stage's final database, which is the layout of run hold-3 as signed off in run signoff-8. Run views-3 is the final RTL drop, read from the drop's ECO stage, which is the layout of run drop-1 as passed by run drop-signoff-1. The digests that the target took of each final database, GDS and SPEF before it started were unchanged at its end.

=====================================  ===============================  ===============================
Figure                                 views-2 (base)                   views-3 (drop)
=====================================  ===============================  ===============================
netlist view                           46,419 cells, 403 ports          48,152 cells, 403 ports
signal pins, LEF and each Liberty      403, as the netlist              403, as the netlist
LEF outline and supply pins            228.000 x 114.000 um, VDD VSS    228.000 x 114.000 um, VDD VSS
scan chains traced                     16 of 708 to 709 flops           16 of 750 to 751 flops
lockup latches                         1                                1
shift simulation                       16 chains flushed, 18 s          16 chains flushed, 22 s
=====================================  ===============================  ===============================

In both revisions the chain order traced on the final database agreed with the chains of the netlist view, flop by flop, with their lengths, polarities and latch.

The timing step of the Liberty views reports the worst slack between ``clk`` and ``axi_clk`` with both clocks aligned at their ports. The base (views-2):

::

  slow crossing clk to axi_clk, setup slack 331.4 ps at u_axi_slave.axi_rdata[6]$_DFFE_PP_/SI
  slow crossing clk to axi_clk, hold slack 58.1 ps at u_axi_slave.axi_rdata[19]$_DFFE_PP_/D
  slow crossing axi_clk to clk, setup slack 142.0 ps at u_regs.clk_read_data[0]$_SDFFE_PP0P_/D
  slow crossing axi_clk to clk, hold slack 36.8 ps at u_regs.toggle_seen$_DFF_P_/D
  typical crossing clk to axi_clk, setup slack 365.7 ps at u_axi_slave.axi_rdata[6]$_DFFE_PP_/SI
  typical crossing clk to axi_clk, hold slack 34.9 ps at u_axi_slave.axi_rdata[19]$_DFFE_PP_/D
  typical crossing axi_clk to clk, setup slack 364.3 ps at u_regs.clk_read_data[0]$_SDFFE_PP0P_/D
  typical crossing axi_clk to clk, hold slack 23.2 ps at u_regs.toggle_seen$_DFF_P_/D
  fast crossing clk to axi_clk, setup slack 382.7 ps at u_axi_slave.axi_rdata[6]$_DFFE_PP_/SI
  fast crossing clk to axi_clk, hold slack 25.0 ps at u_axi_slave.axi_rdata[19]$_DFFE_PP_/D
  fast crossing axi_clk to clk, setup slack 424.5 ps at scan_out[15]
  fast crossing axi_clk to clk, hold slack 12.8 ps at u_regs.toggle_seen$_DFF_P_/D

The drop (views-3):

::

  slow crossing clk to axi_clk, setup slack 319.6 ps at u_axi_slave.read_address_full$_DFF_P_/SI
  slow crossing clk to axi_clk, hold slack 60.2 ps at u_axi_slave.drain$_DFF_P_/D
  slow crossing axi_clk to clk, setup slack 123.4 ps at u_regs.clk_read_data[23]$_SDFFE_PP0P_/D
  slow crossing axi_clk to clk, hold slack 42.7 ps at u_regs.toggle_seen$_DFF_P_/D
  typical crossing clk to axi_clk, setup slack 352.2 ps at u_axi_slave.read_address_full$_DFF_P_/SI
  typical crossing clk to axi_clk, hold slack 38.7 ps at u_axi_slave.drain$_DFF_P_/D
  typical crossing axi_clk to clk, setup slack 351.3 ps at u_regs.clk_read_data[7]$_SDFFE_PP0P_/D
  typical crossing axi_clk to clk, hold slack 27.2 ps at u_regs.toggle_seen$_DFF_P_/D
  fast crossing clk to axi_clk, setup slack 369.8 ps at u_axi_slave.read_address_full$_DFF_P_/SI
  fast crossing clk to axi_clk, hold slack 24.6 ps at u_axi_slave.axi_rdata[16]$_DFFE_PP_/D
  fast crossing axi_clk to clk, setup slack 421.5 ps at scan_out[15]
  fast crossing axi_clk to clk, hold slack 15.7 ps at u_regs.toggle_seen$_DFF_P_/D

The hold slack of the crossings is smaller than in views-1 (12.8 against 28.6 ps from ``axi_clk`` to ``clk`` at FF, 25.0 against 32.0 ps the other way), so the phase window that the integration notes give for the clock ports is narrower. The cause was not traced.

The Liberty views are timed without driving cells at the ports, and the summary of the fast one shows hold failing in both revisions:

======================  =================  =================
Group, FF, hold (ps)    views-2 (base)     views-3 (drop)
======================  =================  =================
axi_clk                 -6.79              -6.62
clk                     -7.63              -8.38
======================  =================  =================

A separate timing script with the same libraries, database, parasitics and constraints listed the two worst hold paths of each group. Each starts at an input port: ``axi_awaddr[4]``, ``axi_wdata[21]``, ``ack_desc[0]`` and ``ack_desc[8]`` in the base, ``axi_wdata[19]``, ``axi_wdata[22]``, ``scan_in[9]`` and ``ack_desc[120]`` in the drop. The sign-off times the same layouts with the specification's BUFx2_ASAP7_75t_L driver at the inputs and passes hold at FF with +3.8 ps (``axi_awaddr[3]``, signoff-8) and +1.5 ps (``ack_desc[136]``, drop-signoff-1).

The Liberty views were read back for their pins only. No run compared their arcs with the sign-off's timing, and no tool for test pattern generation read the chain order files.

Base revision on the earlier layout (run views-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run views-1 wrote the base's views with ``make views REVISION=base`` from the layout of run eco-3 as rebuilt and signed off in run signoff-6, in 75 s on 4 threads, and passed with 403 signal pins in every view and the chains of 708 to 709 flops flushed. Its crossing hold slack at FF was 32.0 ps (``clk`` to ``axi_clk``) and 28.6 ps (``axi_clk`` to ``clk``), and its input hold without drivers -7.88 ps (``axi_clk``) and -6.71 ps (``clk``). That layout is no longer the final one.
