# ============================================================================
# picture.tcl -- image of a layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without a GUI only save_image's display options apply. Cells, macros and
# pins are drawn, and of the metals only those named in PICTURE_LAYERS.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
set options [list -display_option [list "Layers/*" false]]
foreach layer $shown {
  lappend options -display_option [list "Layers/$layer" true]
}
lappend options -display_option [list "Instances/Physical/*" false]
lappend options -display_option [list "Misc/Instances/Names" false]

# Drawn large, so that small cells are resolved; the caller reduces it
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image {*}$options -width $width $::env(PICTURE_OUT)
