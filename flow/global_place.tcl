# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source flow/setup.tcl
load_stage 2_pdn.odb

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding

global_placement -timing_driven -routability_driven -density $::env(DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
