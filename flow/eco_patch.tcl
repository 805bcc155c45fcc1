# ==============================================================================
# eco_patch.tcl : a functional patch on a routed top
# ==============================================================================

source flow/setup.tcl
read_db $::env(START_ODB)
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
set db    [ord::get_db]
source $::env(PATCH_TCL)

# Every cell of the released database holds its place
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# The tree's nets are dont_touch, so a new sink lifts that for its join only
proc join_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    db {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the routed database"
      }
    }
    anchor {
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {. _ $ _ [ _ ] _} $name]_$pin"]
        join_pin $iterm $net
      }
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  touch $net
  return $net
}

# ------------------------------------------------------------------------------
# New registers, as scan flops
# ------------------------------------------------------------------------------
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master siblings
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive corner]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$corner] \
    [string map {\[ \\[ \] \\]} $name]]
  lappend new_registers [list $inst $siblings]
}

# ------------------------------------------------------------------------------
# Copied cones
# ------------------------------------------------------------------------------
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    join_pin [$inst findITerm $pin] [patch_net $reference]
  }
  lappend new_cells $inst
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set moved_pins 0
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  touch [$iterm getNet]
  leave_net $iterm
  join_pin $iterm [patch_net $reference]
  incr moved_pins
}
puts "eco: [llength $new_registers] registers, [llength $new_cells] cells, $moved_pins endpoints"

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its nets.
# Cells that see only new cells follow in later rounds. With PLACE_NET_SPAN
# set, a net whose placed cells spread wider than that many microns, such as
# the root of a reset tree, is left out while a narrower net remains, since
# its mean lies far from any of them.
set net_span [expr {[info exists ::env(PLACE_NET_SPAN)] ? $::env(PLACE_NET_SPAN) * [$block getDefUnits] : 0}]

proc mean_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set wide_x 0
  set wide_y 0
  set wide 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set spots {}
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      lappend spots [$peer getLocation]
    }
    if {$spots eq {}} {
      continue
    }
    set xs [lmap spot $spots {lindex $spot 0}]
    set ys [lmap spot $spots {lindex $spot 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach x $xs y $ys {
      if {$::net_span > 0 && $span > $::net_span} {
        incr wide_x $x
        incr wide_y $y
        incr wide
      } else {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    set sum_x $wide_x
    set sum_y $wide_y
    set count $wide
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced [concat [lmap entry $new_registers {lindex $entry 0}] $new_cells]
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  set spots {}
  foreach inst $unplaced {
    set spot [mean_place $inst]
    if {$spot eq {}} {
      lappend waiting $inst
    } else {
      lappend spots $inst $spot
    }
  }
  foreach {inst spot} $spots {
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# ------------------------------------------------------------------------------
# Clock and scan of new registers
# ------------------------------------------------------------------------------
# A new register takes the clock leaf and scan enable of the nearest register
# that shares its clock, and joins that register's chain just behind it.
set insertions {}
foreach entry $new_registers {
  lassign $entry inst siblings
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} {
      continue
    }
    set next {}
    foreach iterm [[[$sibling findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      continue
    }
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $sibling [lindex $next 0]]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no chained register shares the clock of [$inst getName]"
  }
  lassign $best sibling next
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    join_pin [$inst findITerm $pin] $net
    touch $net
  }
  set chain_net [[$sibling findITerm QN] getNet]
  join_pin [$inst findITerm SI] $chain_net
  touch $chain_net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_[string map {. _ $ _ [ _ ] _} [$inst getName]]"]
  }
  leave_net $next
  join_pin $next [$output getNet]
  touch [$output getNet]
  lappend insertions [list [$sibling getName] [$inst getName]]
}

set chan [open $build_dir/eco/scan_insertions.txt w]
foreach pair $insertions {
  puts $chan [join $pair " "]
}
close $chan

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------
# Gates of the old cones that now drive nothing are removed, round by round.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr loaded
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loaded
        }
      }
    }
    if {$outputs == 0 || $loaded > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set chan [open $build_dir/eco/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $chan $name
}
close $chan
puts "eco: [llength $removed] dead cells removed"

# ------------------------------------------------------------------------------
# Repair of the patch
# ------------------------------------------------------------------------------
# Only the patch may change: every standing cell and every untouched net is
# held, so repair buffers and sizes the new logic alone.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"
      && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
puts "eco: holding [llength $held_cells] cells and [llength $held_nets] nets"
# The resizer takes dont_touch from the timer's objects
set_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $held_nets {$net getName}]]

global_route -start_incremental
estimate_parasitics -placement
repair_design
# Setup by sizing alone: on placement estimates, buffering added about 470
# buffers to gain 1 ps on a dozen endpoints (run r24). The repair stage on
# extracted parasitics mends what is left.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again

unset_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]
unset_dont_touch [get_nets [lmap net $held_nets {$net getName}]]

# ------------------------------------------------------------------------------
# Legal places and routes
# ------------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Standing cells must not have changed size or place
proc changed_cells {standing cells} {
  set count 0
  foreach inst $cells {
    set name [$inst getName]
    if {[dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr count
      puts "eco: held cell $name changed"
    }
  }
  return $count
}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    lappend kept $inst
  }
}
if {[changed_cells $standing $kept] > 0} {
  error "eco: cells of the released layout changed before routing"
}

foreach net [$block getNets] {
  if {![dict exists $net_names [$net getName]]} {
    touch $net
  }
}
set rerouted 0
foreach name [dict keys $touched] {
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
global_route -end_incremental -congestion_report_file $reports/5_4_patch.congestion.rpt

detailed_route -output_drc $reports/5_4_patch.drc.rpt \
  -bottom_routing_layer $low -top_routing_layer $high -verbose 1

if {[changed_cells $standing $kept] > 0} {
  error "eco: cells of the released layout changed after routing"
}

# ------------------------------------------------------------------------------
# Patch record
# ------------------------------------------------------------------------------
# The cells and nets that the patch owns, which later repair may change
set chan [open $build_dir/eco/patch_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    puts $chan [$inst getName]
  }
}
close $chan
set chan [open $build_dir/eco/patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $chan $name
  }
}
close $chan

write_db $build_dir/5_4_patch.odb
