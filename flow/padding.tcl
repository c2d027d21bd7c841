# Cells of six or more inputs gather with the scan flops in the bank strips,
# where their pins used up M2 and M4 at global route. Each keeps one free
# site on either side whenever cells are legalized. A level's settings may
# name more masters (PLACE_PADDING_MORE).
set padded {
  */AO222x* */OA222x* */AO33x* */OA33x* */AO322x* */OA322x*
  */AO331x* */OA331x* */AO332x* */OA332x* */AO333x* */OA333x*
}
if {[info exists ::env(PLACE_PADDING_MORE)]} { lappend padded {*}$::env(PLACE_PADDING_MORE) }
set_placement_padding -left 1 -right 1 -masters [get_lib_cells $padded]
