Hand-off views of the base revision
===================================

Run views-1 wrote the hand-off views of the base revision with ``make views REVISION=base`` from the final database of the ECO stage, which is the layout of run eco-3 as rebuilt and signed off in run signoff-6. The target took 75 s on 4 threads and passed.

The LEF and the three Liberty views read back with 403 signal pins each, as the netlist view, and the LEF with an outline of 228.000 by 114.000 um and supply pins VDD and VSS. The scan chain order traced on the final database agreed with the chains of the netlist view, and the shift simulation flushed all 16:

::

  [INFO FLW-0983] 16 chains of 708 to 709 flops, 1 lockup latches, written to build/views/base/cc_engine_scan_chains.txt
  chain order build/views/base/cc_engine_scan_chains.txt: every chain's flops, length, polarity and latches as traced in the netlist
  scan_shift: PASS (16 chains flushed, 21 s)

The worst slack of the paths between ``clk`` and ``axi_clk``, with both clocks aligned at their ports:

==============================  =========  =========  =========
Path, worst slack (ps)          SS         TT         FF
==============================  =========  =========  =========
clk to axi_clk, setup           357.9      386.2      399.8
clk to axi_clk, hold            69.3       42.7       32.0
axi_clk to clk, setup           114.6      342.3      437.9
axi_clk to clk, hold            66.8       43.7       28.6
==============================  =========  =========  =========

The Liberty sessions time the ports without driving cells, so that no driver counts into the model's arcs. Their own summary therefore shows hold failing on input port paths, which the sign-off, timing the same layout with the BUFx2_ASAP7_75t_L driver of the specification, passes with +4.2 ps at FF:

::

  fast session, hold      axi_clk  -7.88  u_axi_slave.axi_request_data[20]
                          clk      -6.71  u_intake.skid[5]

The integration notes state the resulting condition on the port driver. The drop's views were not written, because its final database does not exist yet.
