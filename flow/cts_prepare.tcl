# Clock wires are estimated on M5, where the tree routes, rather than by the
# platform's figure, which is about three times M5's resistance.
set_wire_rc -clock -layer M5
source flow/padding.tcl

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced against
# nothing. Their clock pins leave the clk net here and are hung on the
# register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins taken off the clk net"
