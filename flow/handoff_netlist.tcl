# ==============================================================================
# handoff_netlist.tcl : final netlists with and without physical cells
# ==============================================================================

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
read_db $::env(BUILD_DIR)/6_final.odb

# Fill, decap and tap cells have no timing view, so the netlist for timing
# and simulation leaves them out. They are found by their LEF class.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr placed
  }
}
puts "physical cells: $placed instances of [llength $physical] masters"

write_verilog -remove_cells $physical $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
