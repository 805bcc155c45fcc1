# ==============================================================================
# abstract.tcl : abstract LEF or one corner's timing view
# ==============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
if {$corner ne "none"} {
  set ::env(LIB_FILES) $::env(CORNER_LIBS)
}
source flow/setup.tcl
read_db $build_dir/3_3_place.odb
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
} else {
  read_sdc $::env(VIEW_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
