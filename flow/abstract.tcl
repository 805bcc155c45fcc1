# ==============================================================================
# abstract.tcl : abstract LEF or one corner's timing view
# ==============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the level above.
set corner $::env(CORNER)
if {$corner ne "none"} {
  set ::env(LIB_FILES) $::env(CORNER_LIBS)
}
source flow/setup.tcl
read_db $build_dir/6_final.odb
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
} else {
  # Clock latency of the routed trees goes into the view's arcs
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
