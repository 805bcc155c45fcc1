# ==============================================================================
# final.tcl : fill, final database and extracted timing
# ==============================================================================

source flow/setup.tcl
load_stage $::env(ROUTED_ODB)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
set stage 6_final
set parasitics extracted
source flow/report.tcl
