# ==============================================================================
# eco.tcl : scripted changes on the routed database
# ==============================================================================

source flow/setup.tcl
load_stage 5_2_route.odb

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding
set block [ord::get_db_block]

# Cells that stand keep their places, so only new and resized cells move
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
# The level's script edits the netlist and lists the nets it touched in
# eco_nets, whose wires are then routed anew.
global_route -start_incremental
set eco_nets {}
source flow/eco_$design.tcl

foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route -output_drc $reports/5_3_eco.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -verbose 1

write_db $build_dir/5_3_eco.odb
