Clock tree and SRAM clocks
==========================

The clock tree stage (``make cts``) builds one tree for ``clk`` and one for
``axi_clk`` with a skew bound of 30 ps and clock wires estimated on M5. The
twelve SRAM clock pins are taken off ``clk`` before the tree is built and are
hung on the register tree afterwards, ahead of their input registers (the
address, enable, write and data registers of the bank, 74 to 75 registers an
SRAM). The runs below used the first outline of 246 by 123 um. Their
figures are from the placed design with estimated wires, except the last
table, which is from the routed and extracted layout of run route-1.

SRAM taps
---------

The first script (run cts-1) gave each bank one BUFx6f below its pin
channel, driving both clock pins, and tried every net on the way from an
input register's leaf up to the root. No net gave the 55 ps that the script asks for at the fast
corner (50 ps and 5 ps for routing). The clock pins sit at the top of the
macros, so each SRAM clock wire climbs 42 um of pin channel and ends on
25 fF. That wire costs about 32 ps at both corners, while the tree that the
registers hang on shrinks from 285 ps at the slow corner to 163 ps at the
fast one. The lead at the fast corner is therefore about 0.56 times the slow
corner's less 8 ps, and 55 ps at the fast corner needs about 110 ps at the
slow one.

=====================================  ==========  ==========
Tap of bank 5's pair (one BUFx6f)      Lead, SS    Lead, FF
=====================================  ==========  ==========
leaf net of an input register          -108.0      -79.8
one level up                           -73.8       -59.5
two levels up                          -40.6       -41.5
three levels up                        -12.9       -25.5
four levels up                         29.9        1.1
root buffer output                     73.1        26.9
clock port                             96.4        39.8
=====================================  ==========  ==========

With one buffer for each SRAM, placed 3 um below the channel mouth (runs
cts-2 and cts-3), the root buffer's output reaches 102 to 118 ps at the slow
corner and 51 to 66 ps at the fast corner, and the next level down reaches
at most 44 ps at the fast corner. Stronger buffers (BUFx16f, BUFx24) lost 3 to 11 ps, because their
inputs load the root net. Every SRAM is now clocked from the root buffer's
output through its own BUFx6f, or BUFx12f where that reached the fast-corner
lead and the BUFx6f did not (bank 0's SRAM A). The script tries the taps from
the root down and keeps the one whose slow-corner lead is nearest 100 ps.

axi_clk balance
---------------

The twelve SRAM branches add about 30 ps to the root net, so the ``clk``
registers moved from about 250 ps to 285 ps at the slow corner, while the
``axi_clk`` tree stayed at 213 ps. The registers of ``clk`` that capture from
``axi_clk`` then saw their clock 73 ps after the AXI registers that launch,
and the worst hold slack from ``axi_clk`` to ``clk`` was -35 ps before
repair (run cts-3). Three BUFx4 at the ``axi_clk`` port now delay that whole
tree until the crossing registers of both clocks agree at the slow corner.

==============================================  ===========  ===========
cts-4, placed, after repair, ps                 Slow corner  Fast corner
==============================================  ===========  ===========
clk insertion, mean                             285.7        163.1
clk insertion, range                            280.1-292.6  157.8-168.8
axi_clk insertion, mean                         285.1        165.2
clk port registers, worst gap to the mean       4.6          4.0
clk crossing registers, mean                    285.0        162.6
axi_clk crossing registers, mean                285.1        165.2
SRAM lead over the mean of its input registers  103.6-117.5  51.8-65.8
hold failures before repair (endpoints)         211          542
worst setup slack on clk after repair           +19.3        +232.9
worst hold slack after repair                   +18.4        +5.1
==============================================  ===========  ===========

Hold repair at both corners with a margin of 5 ps added 1,952 buffers after
the tree and 1,198 more at global route. About 1,430 of the first 1,952 sit
on scan inputs (the shift paths between neighbouring flops of a chain) and
about 260 on the ACK descriptor registers behind the input ports. None drives
an SRAM input.

After routing and extraction the ``clk`` tree is 27 ps shorter than its
estimate at the slow corner:

==============================================  ===========  ===========
route-1, routed and extracted, ps               Slow corner  Fast corner
==============================================  ===========  ===========
clk insertion, mean                             258.6        148.6
clk insertion, range                            251.3-267.3  143.1-154.3
axi_clk insertion, mean                         274.9        159.9
clk port registers, worst gap to the mean       6.3          3.9
axi_clk port registers, worst gap to the mean   1.2          1.1
SRAM lead over the mean of its input registers  110.2-122.0  64.3-75.9
==============================================  ===========  ===========

The ``axi_clk`` tree now arrives 17 ps after ``clk`` at the crossing
registers at the slow corner and 12 ps at the fast corner, because the
estimate reads the large ``clk`` tree 27 ps longer than routing makes it and
the small ``axi_clk`` tree only 10 ps longer. The paths from ``clk`` to
``axi_clk`` kept +13.6 ps of hold slack. On the smaller outline the gap
after routing was 35 ps (route-4), and the ECO now sets the balance again on
the extracted wires (see the ECO record).
