# ==============================================================================
# place.tcl : port buffers, repair and detailed placement
# ==============================================================================

source flow/setup.tcl
load_stage 3_2_scan.odb
if {[info exists ::env(SPARE_CELLS)]} {
  source flow/spare_cells.tcl
}

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ports and electrical limits
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs

# scan_en is held by case analysis in the functional mode, where its slew is
# not timed. A fanout limit and -case_ports give it a tree all the same.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -case_ports
detailed_placement

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set options {}
if {[info exists ::env(PLACE_SETUP_OPTIONS)]} {
  set options $::env(PLACE_SETUP_OPTIONS)
}
repair_timing -setup {*}$options
detailed_placement
optimize_mirroring

check_placement -verbose
set stage 3_3_place
source flow/report.tcl

write_db  $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def
