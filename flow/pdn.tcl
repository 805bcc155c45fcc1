# ==============================================================================
# pdn.tcl : power grid of one level
# ==============================================================================

source flow/setup.tcl
read_db $build_dir/1_floorplan.odb

source flow/pdn_$design.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build_dir/2_pdn.odb
