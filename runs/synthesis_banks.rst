Cell count and bank count
=========================

The plan sets NUM_BANKS between 4 and 7 to come nearest the planned 46,000 cells. The first synthesis of the full RTL at NUM_BANKS = 6 (commit 78d71de, the synth stage of the flow) gave 48,217 cells, of them 13,116 registers and the 12 SRAMs, 4.8% over the plan.

The bank pipeline model then bounded the forwarding buffer to cycles 14 to 20 and the write-back queue to 2 entries (commit 0e98e84). That removed about 1,800 registers, and the same synthesis script was run at every bank count on that RTL (commit fe71954):

==========  =======  =========  ===============  =====================  ==================
NUM_BANKS   SRAMs    Cells      Registers        Against 46,000         SRAM row width
==========  =======  =========  ===============  =====================  ==================
4           8        39,266     10,249           -14.6%                 142.4 um
5           10       41,250     10,792           -10.3%                 178.0 um
6           12       42,836     11,335           -6.9%                  213.6 um
7           14       44,563     11,878           -3.1%                  249.2 um
==========  =======  =========  ===============  =====================  ==================

Cell counts include the SRAMs. Each bank adds about 1,700 cells, most of them its capture, input and queue registers.

NUM_BANKS stays at 6. Seven banks come nearer the cell plan, but their SRAM row is 249.2 um wide. An outline that holds it in one row along the north edge is at least 254 x 127 um, where the layout would reach only about 40% utilization against the 50% that the specification fixes, and fourteen SRAMs depart from the twelve that the specification names. Six banks are the planned 1,536 flows and the twelve SRAMs, 6.9% below the cell plan, which the specification gives as an estimate.
