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

# Die box alone, so that pixels map linearly onto the die
set area {}
if {[info exists ::env(AREA)]} {
  if {$::env(AREA) ne "die"} {
    error "AREA must be die, not $::env(AREA)"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box {}
  foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend box [expr {double($corner) / $dbu}]
  }
  set area [list -area $box]
}
save_image -width $::env(WIDTH) {*}$area {*}$hidden $::env(PICTURE)
