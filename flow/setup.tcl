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
# The slow corner alone up to placement, slow and fast from the clock tree on
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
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
# Stages behind the clock tree read the constraints with the tree built, so
# that port delays count from the registers' mean clock arrival.
proc load_stage {odb} {
  read_db $::build_dir/$odb
  if {[regexp {^[456]_} $odb]} {
    set ::clock_tree_built 1
  }
  read_wired_constraints
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
}

# ------------------------------------------------------------------------------
# Regional gates
# ------------------------------------------------------------------------------
# A gate's enable register is the nearest register behind its ENA pin,
# through the inverters, buffers and gates that form the enable.
proc enable_register {gate} {
  set frontier [list [[$gate findITerm ENA] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set inputs {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
          return $driver
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set frontier $inputs
  }
  error "no enable register found for [$gate getName]"
}

# ------------------------------------------------------------------------------
# Hold margin at the lanes
# ------------------------------------------------------------------------------
# Flat timing of the lanes' netlists reads hold at the lanes' scan inputs up to
# 12 ps worse than the lanes' timing views do, so the lanes' core and transmit
# clock pins take LANE_HOLD_UNCERTAINTY in place of the constraints' hold
# uncertainty for hold repair. The receive inputs read better flat and keep
# theirs.
proc lane_hold_uncertainty {} {
  if {![info exists ::env(LANE_HOLD_UNCERTAINTY)]} {
    return
  }
  set pins [get_pins -quiet {u_lane*/clk_core u_lane*/clk_tx}]
  set_clock_uncertainty -hold $::env(LANE_HOLD_UNCERTAINTY) $pins
  puts "hold uncertainty $::env(LANE_HOLD_UNCERTAINTY) ps at [llength $pins] lane clock pins"
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# A level's own hold repair, where it names one, else the stock repair to
# the margin
proc repair_hold {} {
  lane_hold_uncertainty
  if {[info exists ::env(HOLD_REPAIR)]} {
    source $::env(HOLD_REPAIR)
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
}

# ------------------------------------------------------------------------------
# Constraints on estimated wires
# ------------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick as they are read. Read before any parasitics, the pick
# goes by clock arrivals without wires and lands up to 10 ps from the mean
# that sign-off finds on extracted wires. With WIRED_REFERENCE set, wires are
# estimated first.
proc read_wired_constraints {} {
  if {[info exists ::env(WIRED_REFERENCE)]} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[routed_block]} {
      # Each corner reads the extracted file, or the fast corner misses it
      extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
      set spef $::build_dir/reference.spef
      write_spef $spef
      foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
      }
    } else {
      estimate_parasitics -placement
    }
  }
  read_constraints
}

proc routed_block {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
