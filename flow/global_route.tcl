# ==============================================================================
# global_route.tcl : global routes and repair on their wires
# ==============================================================================

source flow/setup.tcl
load_stage 4_cts.odb

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Clocks stay off M2 and M3, whose tracks the pin access needs
set low  $::env(MIN_LAYER)
set high $::env(MAX_LAYER)
set_routing_layers -signal $low-$high -clock M4-$high
set_global_routing_layer_adjustment $low-$high 0.25
if {[file exists flow/global_route_$design.tcl]} {
  source flow/global_route_$design.tcl
}

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup repair keeps the level's margin in hand where it asks for one, since
# detailed routing and extraction move the worst port paths by about 20 ps
set setup_margin 0
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_after.rpt
check_placement -verbose

set stage 5_1_grt
set parasitics global_routing
source flow/report.tcl

write_db $build_dir/5_1_grt.odb
