Integration notes
=================

cc_engine is delivered as a hard block with its own outline, pins and power grid. This document gives what chip integration needs beyond the interface document.

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` at half the frequency and its rising edges aligned with every other rising edge of ``clk``. The block times every path between the two domains at one ``clk`` period and contains no synchronizer, so the two clocks must never be driven from unrelated sources. In scan shift both clock ports run at 100 MHz in phase.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous to their clocks and active low. Each may be asserted alone. After ``rst_n`` the block sweeps its flow state for 256 cycles and keeps ``ack_ready`` low until the sweep ends. The scheduler must treat an ``rst_n`` of the block as a re-initialization of every flow.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location after placement and again in the order of the clock tree once it is built. ``scan_en`` high selects shift. The SRAM chip enables are held low during shift, and the clock gates are open. Scan flops are QN-only on ASAP7, so the chain order and polarity come from the flow's scan report (``4_scan_chains.txt`` in the reports of the clock tree stage, flop by flop with the lockup latch) and not from the RTL.

Power
-----

The supply pins are the M9 straps, 1.6 um wide at a 10.8 um pitch. The static drop inside the block is held to 2% of the supply at the workload's power with 3 mW for each SRAM. The drop of the chip-level grid adds to it, so the chip's budget must leave room for the block's share.

Views
-----

``make views`` writes the hand-off views of the routed block under ``build/views``: GDS, LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF and the sign-off SDCs. Each Liberty view is written in a session with one corner loaded, from a copy of the functional SDC without its driving cells. With two corners loaded in one session, the fast view was seen to take the slow corner's minimum period. The three views share the one SPEF of the final layout, because the kit has one set of RC rules. The SDCs source the port-budget procedures of the sign-off command (``/opt/signoff/sdc.tcl``), which a user of the views needs beside them. Every view is read back and its pins compared with the netlist's ports before the target passes.
