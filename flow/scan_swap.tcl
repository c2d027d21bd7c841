set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# DFFHQN and DFFLQN become SDFH and SDFL of the same size and threshold. The
# twin stores D like the plain flop, so QN keeps its meaning.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $name -> edge tail]} continue
  set twin [$db findMaster SDF$edge$tail]
  if {$twin eq "NULL"} { utl::error FLW 920 "$name has no scan twin" }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setLocation {*}$location
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::error FLW 921 "[$inst getName] ([[$inst getMaster] getName]) is a register without a scan twin"
  }
}
utl::info FLW 922 "$swapped flip-flops swapped for their scan twins"
