Floorplan trial route
=====================

The first placements of the full RTL (NUM_BANKS = 6, 47,762 to 48,217 cells
as the RTL landed during the day) were routed globally with the trial stage
(``make groute-trial``), which fails on any gcell over capacity at the flow's
25% capacity margin on M2 to M7. The outline was 246 um by 123 um throughout,
with the SRAM row along the north edge in mirrored pairs.

The first runs left overflow in two places. Over the SRAM row, the stacked
vias from the M5 straps to the M8 straps blocked 1.6 um of M6 at every
crossing, and M6 is the only horizontal layer over the macros. Below the row,
the wires of each bank's 278 SRAM pins fan out under the pin channel, where
global placement packed the bank logic. The fixes were taken one at a time.

=============================================================  ===============  ====================================
Change                                                         Gcells over      Where
=============================================================  ===============  ====================================
none (2.0 um channels, density 0.62), 50 rounds                28               M6 over bank 2's channel
M5 to M8 stacks two cuts tall                                  18               M2, M4, M6 under the row, x 95 to 144
placement density 0.55                                         2                M2 at bank 3's channel mouth
channels 2.16 um                                               2                M2 under the row
rows start 2.16 um below the SRAMs                             3                M4, M6 under the row
soft blockages at the channel mouths                           1                M4 under bank 2
placement density 0.50                                         0
=============================================================  ===============  ====================================

With the last settings no gcell edge is over capacity. M4 is the fullest
layer at 30.9%, and the tightest area, (102.6, 77.5) um in bank 2's channel,
reads 81% of what detailed routing can fill. The placed utilization is 44.8%,
inside the band that leads to 50% after routing, and placed timing at the
slow corner met on both clocks (``clk`` worst slack +17.4 ps, ``axi_clk``
+184 ps, no failing endpoint). Detailed routing was not run.
