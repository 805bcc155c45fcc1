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

set eco_nets {}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
# Setup on the extracted routes, where the level asks for a margin: cells on
# the failing paths are sized up or swapped to a faster threshold voltage in
# place, and every net of a changed cell is routed anew. It comes ahead of
# the level's own changes, whose new nets have no routes to extract.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/5_3_eco.spef
  read_spef $build_dir/5_3_eco.spef
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence sizeup,vt_swap \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend eco_nets $net
        }
      }
    }
  }
  set standing [lmap inst $standing {expr {$inst in $resized ? [continue] : $inst}}]
  puts "eco: [llength $resized] cells resized for setup"
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
# The level's script edits the netlist and lists the nets it touched in
# eco_nets, whose wires are then routed anew.
global_route -start_incremental
source flow/eco_$design.tcl

# Hold on the extracted routes, where the level asks for it. The stage's
# constraints picked their port reference on these routes, as sign-off does,
# and each end under the hold margin with setup to spare gets one delay
# buffer ahead of its pin. The buffers' nets and the nets they split are
# routed anew.
if {[info exists ::env(ROUTED_HOLD_REPAIR)]} {
  # The lanes' scan inputs read worse flat than in the lanes' timing views,
  # so where the level asks, this repair also takes the lanes' hold
  # uncertainty that the earlier repairs take
  if {[info exists ::env(ROUTED_LANE_HOLD)]} {
    lane_hold_uncertainty
  }
  set margin $::env(HOLD_MARGIN)
  if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
    set margin $::env(ROUTED_HOLD_MARGIN)
  }
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend ends $pin $slack
    }
  }
  set added 0
  foreach {pin slack} $ends {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < 50.0} {
      puts "eco: hold at $pin left as it is, setup slack $setup ps"
      continue
    }
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name hold_routed -net_name hold_routed]
    incr added
    puts [format "eco: hold %.1f ps at %s, buffer %s" $slack $pin [get_full_name $buffer]]
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend eco_nets $net
      }
    }
  }
  set eco_nets [lsort -unique $eco_nets]
  puts "eco: $added hold buffers on extracted routes, [llength $eco_nets] nets routed again"
}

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
