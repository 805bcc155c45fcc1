# ==============================================================================
# cts.tcl : clock trees and repair behind them
# ==============================================================================

source flow/setup.tcl
load_stage 3_3_place.odb

set padding $::env(PADDING)
set_placement_padding -global -left $padding -right $padding
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {[info exists ::env(CLOCK_BUFFERS)]} {
  set clock_buffers $::env(CLOCK_BUFFERS)
}
set root_buffer   BUFx16f_ASAP7_75t_L

# The tree builder leaves a clock of a few registers without a tree, and a
# port that drives register pins unbuffered fails the clock check. Such a
# port gets one buffer of its own.
proc buffer_bare_clock_ports {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        continue
      }
      set net [$port getNet]
      set registers 0
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} {
          incr registers
        } else {
          incr others
        }
      }
      if {$registers > 0 && $others == 0} {
        set name [$port getName]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name ${name}_root_buffer -net_name ${name}_root
        puts "clock port $name: $registers registers, root buffer added"
      }
    }
  }
}

source flow/clock_$design.tcl
buffer_bare_clock_ports

# Setup repair would otherwise retune the finished trees for useful skew
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_wired_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
if {[info exists ::env(SETUP_REPAIR)]} {
  source $::env(SETUP_REPAIR)
} else {
  repair_timing -setup -setup_margin 0
}
repair_hold
detailed_placement
check_placement -verbose

set stage 4_cts
set parasitics placement
source flow/report.tcl

write_db $build_dir/4_cts.odb
