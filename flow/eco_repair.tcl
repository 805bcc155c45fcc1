# ==============================================================================
# eco_repair.tcl : timing repair of a routed patch, patch cells only
# ==============================================================================

source flow/setup.tcl
read_db $build_dir/$::env(IN_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set low  $::env(MIN_LAYER)
set high $::env(MAX_LAYER)
set_routing_layers -signal $low-$high -clock M4-$high
set_global_routing_layer_adjustment $low-$high 0.25
source flow/global_route_$design.tcl

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted start
# ------------------------------------------------------------------------------
# The timer takes extracted values only through SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/$::env(IN_ODB).spef
read_spef  $build_dir/eco/$::env(IN_ODB).spef
set stage $::env(STAGE)_start
set parasitics extracted
source flow/report.tcl

# ------------------------------------------------------------------------------
# Patch cells and nets
# ------------------------------------------------------------------------------
proc read_names {path} {
  set names [dict create]
  set chan [open $path]
  foreach line [split [read $chan] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $chan
  return $names
}
set patch_cells [read_names $build_dir/eco/patch_cells.txt]
set patch_nets  [read_names $build_dir/eco/patch_nets.txt]

# Nets on a patch cell belong to the patch too
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set patch_nets [$net getName] 1
      }
    }
  }
}

# Master and place of every cell, to find what repair changed
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}

set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] eq "SIGNAL"
      && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
puts "eco: holding [llength $held_cells] cells and [llength $held_nets] nets"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Held cells are locked before repair too, since the resizer makes room for
# a new buffer by pushing its neighbours aside
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}

# The resizer takes dont_touch from the timer's objects
set_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $held_nets {$net getName}]]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
unset_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]
unset_dont_touch [get_nets [lmap net $held_nets {$net getName}]]

# ------------------------------------------------------------------------------
# Legal places and routes
# ------------------------------------------------------------------------------
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc changed_cells {standing held} {
  set count 0
  foreach inst $held {
    set name [$inst getName]
    if {[dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr count
      puts "eco: held cell $name changed"
    }
  }
  return $count
}
if {[changed_cells $standing $held_cells] > 0} {
  error "eco: cells of the released layout changed before routing"
}

# New, resized and moved cells: their nets are routed again, and new
# buffers join the patch
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $standing $name] && [dict get $standing $name] eq $now} {
    continue
  }
  dict set patch_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $net_names [$net getName]]} {
    dict set reroute [$net getName] 1
  }
}
set rerouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/$::env(STAGE).congestion.rpt
detailed_route -output_drc $reports/$::env(STAGE).drc.rpt \
  -bottom_routing_layer $low -top_routing_layer $high -verbose 1

set chan [open $build_dir/eco/$::env(STAGE)_cells.txt w]
foreach name [lsort [dict keys $patch_cells]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $chan $name
  }
}
close $chan

if {[changed_cells $standing $held_cells] > 0} {
  error "eco: cells of the released layout changed after routing"
}

write_db $build_dir/$::env(STAGE).odb
