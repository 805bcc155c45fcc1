# ==============================================================================
# detail_route.tcl : detailed routing on the global guides
# ==============================================================================

source flow/setup.tcl
load_stage 5_1_grt.odb

detailed_route -output_drc $reports/5_2_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -verbose 1

write_db $build_dir/5_2_route.odb
