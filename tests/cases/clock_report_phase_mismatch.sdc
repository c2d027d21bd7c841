# The speed grade's functional constraints with the phase allowance left out of
# the hold uncertainty between the clocks, while port_phase still reads 30. The
# clock report must find the mismatch. Read from the repository root.
source constraints/fast/func.sdc

set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 8
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 8
