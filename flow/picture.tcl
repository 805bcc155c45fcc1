# ==============================================================================
# picture.tcl : layout picture of a DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and keep-out below the straps and the mesh
set hidden {}
foreach control {Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$hidden $::env(PICTURE)
