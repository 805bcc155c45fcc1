# ==============================================================================
# synth.tcl : synthesis of one level
# ==============================================================================

set top      $env(TOP)
set out_dir  $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells come first, since the first library sets the time unit (ps).
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells go in after the
# floorplan, so both kinds stay out of the netlist.
set_dont_use $env(DONT_USE)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the
# equivalence check pairs them and the outline is sized for all of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Vt mix
set_layout_estimate -figures [list leak_price $env(LEAK_PRICE)]

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box $env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)

foreach sdc $env(SDC_FILES) {
  read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc
}

# Clock gates stay as instantiated, the always-enabled ones included.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results          > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate         > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
