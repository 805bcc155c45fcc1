# ==============================================================================
# measure_export.tcl : netlist, DEF and parasitics of one database
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set database $::env(DATABASE)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_def $database
}
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN)} {
  error "export: $database holds [$block getName], not $::env(DESIGN)"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Before detailed routing the estimate from the global routes, or else from
# the placement, is written as SPEF, so the flat timing run reads one kind of
# file at every stage.
source $::env(PLATFORM)/setRC.tcl
set parasitics placement
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
}
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $out_dir/parasitics.spef
} elseif {![catch {estimate_parasitics -global_routing -spef_file $out_dir/parasitics.spef}]} {
  set parasitics global_routing
} else {
  estimate_parasitics -placement -spef_file $out_dir/parasitics.spef
}

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------
write_verilog $out_dir/netlist.v
write_def     $out_dir/layout.def

set handle [open $out_dir/source.txt w]
puts $handle "database  $database"
puts $handle "parasitics $parasitics"
close $handle
