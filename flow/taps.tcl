# Rows are cut 1 um from the SRAMs at the sides, which empties the pin
# channels, and 2.16 um below them, which leaves a routing strip where the
# SRAM wires turn along the row. Row pieces under 14 um, beside the ends of
# the SRAM row, would get no tap and are dropped. TAP_HALO_X widens the side
# cut where the pins face a column of rows, so that the cut keeps the pins'
# access strip free of cells, end caps included.
set halo_x [expr {[info exists ::env(TAP_HALO_X)] ? $::env(TAP_HALO_X) : 1.0}]
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y 2.16 \
  -row_min_width 14
