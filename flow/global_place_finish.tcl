# spare cells first, so that their scan flops join the chains
source flow/spares.tcl
source flow/scan_stitch.tcl
