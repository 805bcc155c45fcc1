# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source flow/setup.tcl
load_stage 2_pdn.odb

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding

# With PLACEMENT_REPAIR at 0 the placer's own buffering and sizing passes are
# undone, and the repairs of the next stage buffer only where limits or timing
# need it.
set options {}
if {[info exists ::env(PLACEMENT_REPAIR)] && !$::env(PLACEMENT_REPAIR)} {
  lappend options -keep_resize_below_overflow 0
}
global_placement -timing_driven -routability_driven -density $::env(DENSITY) {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
