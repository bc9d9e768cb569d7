# ============================================================================
# layout_image.tcl : layout picture of a level for the documents
# ============================================================================

# Views
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Picture without the supply nets, which hide the cells
set options {}
foreach group {Nets/Power Nets/Ground} {
  lappend options -display_option [list $group false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options [file normalize $::env(IMAGE_PNG)]
