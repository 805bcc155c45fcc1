# ==============================================================================
# setup.tcl : libraries, constraints and wire values of every stage
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM)
set reports   $build_dir/reports
file mkdir $reports

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A name that matches nothing only warns in the timer, so the warnings are
# counted here and the flow checks fail on any of them.
proc read_constraints {} {
  tee -variable ::sdc_messages [list read_sdc $::env(SDC_FILE)]
  set ::unmatched_constraints [regexp -all -line -inline \
    {^.*(?:not found|does nothing|nothing is named).*$} $::sdc_messages]
  foreach line $::unmatched_constraints {
    puts "constraint matches nothing: $line"
  }
}

# ------------------------------------------------------------------------------
# Stage start
# ------------------------------------------------------------------------------
proc load_stage {odb} {
  read_db $::build_dir/$odb
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
}
