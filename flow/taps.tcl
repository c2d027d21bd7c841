# Rows are cut 1 um from the SRAMs at the sides, which empties the pin
# channels, and 2.16 um below them, which leaves a routing strip where the
# SRAM wires turn along the row. Row pieces under 14 um, beside the ends of
# the SRAM row, would get no tap and are dropped.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 2.16 \
  -row_min_width 14
