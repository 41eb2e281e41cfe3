# ============================================================================
# picture.tcl -- floorplan and placement pictures of qce_top
# ============================================================================

# Reads PICTURE_DEF and writes PICTURE_PNG. PICTURE_LAYERS lists the metal
# layers to draw; without it only cells, macros, blockages and pins show.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}

set options [list -display_option [list "Layers/*" false]]
foreach layer $shown {
  lappend options -display_option [list "Layers/$layer" true]
}
lappend options -display_option [list "Instances/Physical/*" false]
lappend options -display_option [list "Misc/Instances/Names" true]
lappend options -display_option [list "Blockages/*" true]

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

save_image {*}$options -width $width $::env(PICTURE_PNG)
