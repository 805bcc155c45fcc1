# ==============================================================================
# checks.tcl : endpoints, constraints, macros and supplies
# ==============================================================================

source flow/setup.tcl
load_stage 3_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
foreach line $unmatched_constraints {
  lappend faults "constraint: $line"
}

tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend faults "timing: $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "flow checks: [llength $faults] faults"
  exit 1
}
puts "flow checks: pass"
