# ==============================================================================
# ir_split.tcl : supply grid shapes, vias and macro pins for ir_split.py
# ==============================================================================

read_db $::env(IR_SPLIT_ODB)
set block [ord::get_db_block]
set out [open $::env(IR_SPLIT_OUT) w]

# ------------------------------------------------------------------------------
# Via definitions
# ------------------------------------------------------------------------------
# A long cut counts as several, as its cut class says; the IR solver does the same.
foreach via [$block getVias] {
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] ne "CUT"} {
      puts $out "enclosure [$via getName] [$layer getName] $rect"
      continue
    }
    set cuts 1
    foreach class [$layer getTechLayerCutClassRules] {
      if {![$class isCutsValid]} { continue }
      set sizes [lsort -integer [list [$box getDX] [$box getDY]]]
      if {$sizes eq [lsort -integer [list [$class getWidth] [$class getLength]]]} {
        set cuts [$class getNumCuts]
      }
    }
    puts $out "cut [$via getName] $bottom $top $rect $cuts"
  }
}

# ------------------------------------------------------------------------------
# Special wires
# ------------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        puts $out "via $net_name [[$box getBlockVia] getName] [$box getViaXY]"
      } else {
        set layer [[$box getTechLayer] getName]
        puts $out "rect $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Macro supply pins
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lassign [$inst getOrigin] x0 y0
  set xsign [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
  set ysign [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set xa [expr {$x0 + $xsign * [$box xMin]}]
        set xb [expr {$x0 + $xsign * [$box xMax]}]
        set ya [expr {$y0 + $ysign * [$box yMin]}]
        set yb [expr {$y0 + $ysign * [$box yMax]}]
        puts $out [format "pin %s {%s} %s %d %d %d %d" [$net getName] [$inst getName] \
          [[$box getTechLayer] getName] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
          [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
      }
    }
  }
}

close $out
