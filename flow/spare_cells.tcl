# ==============================================================================
# spare_cells.tcl : spare cell groups for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

if {$design ne "totana_pa"} {
  error "spare: groups are planned for totana_pa only, not $design"
}
set copies $::env(SPARE_CELLS)
if {![string is integer -strict $copies] || $copies < 1} {
  error "spare: SPARE_CELLS must be a count of base groups, not '$copies'"
}

# ------------------------------------------------------------------------------
# Base group
# ------------------------------------------------------------------------------
# The library has no 2:1 multiplexer. An AO22 with one of the group's
# inverters on its select takes that place. SPARE_CELLS=2 puts 20 flops and
# 56 gates in a link's two groups, enough for a 16-bit counter with its
# compare and control. One copy is short of that.
set base_group {
  dff   SDFHx1_ASAP7_75t_R   5
  nand  NAND2x1_ASAP7_75t_R  2
  nor   NOR2x1_ASAP7_75t_R   2
  xor   XOR2x1_ASAP7_75t_R   2
  xnor  XNOR2x1_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R    2
  mux   AO22x1_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_loads  16
set row_width  [expr {8 * $dbu}]

foreach {role master count} $base_group {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "spare: no master $master"
  }
}

# ------------------------------------------------------------------------------
# Group points
# ------------------------------------------------------------------------------
# A unit's point is the mean place of its standard cells. Only the
# registers keep the unit's name after synthesis, so they alone count.
proc unit_point {prefix} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    if {![string match "$prefix.*" [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spare: no placed cells under $prefix"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set points {}
foreach link {0 1 2 3} {
  dict set points link${link}_pmc    [unit_point u_link$link.u_pmc]
  dict set points link${link}_deskew [unit_point u_link$link.u_deskew]
}
dict set points regs [unit_point u_regs]

# The strip groups stand at the eighths of the core width, midway between the
# SRAM tops and the north edge, where no macro is in the way.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
if {$sram_top == 0} {
  error "spare: no SRAMs found"
}
set strip_y [expr {($sram_top + [$core yMax]) / 2}]
foreach index {0 1 2 3} {
  set x [expr {[$core xMin] + (2 * $index + 1) * [$core dx] / 8}]
  dict set points strip$index [list $x $strip_y]
}

# ------------------------------------------------------------------------------
# Rows and macros
# ------------------------------------------------------------------------------
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A cluster that lands on a macro is moved sideways to the nearer edge
# of that macro, one micron clear.
proc clear_of_macros {x0 y0 width height} {
  set margin $::dbu
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {$x0 >= $right + $margin || $x0 + $width <= $left - $margin ||
          $y0 >= $top || $y0 + $height <= $bottom} {
        continue
      }
      set to_left  [expr {$left - $margin - $width}]
      set to_right [expr {$right + $margin}]
      set x0 [expr {abs($to_left - $x0) <= abs($to_right - $x0) ? $to_left : $to_right}]
      set moved 1
    }
    if {!$moved} {
      return $x0
    }
  }
  error "spare: no room clear of macros near [expr {$x0 / double($::dbu)}] um"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Every input is tied low. Gates then rest at a constant output, and a
# flop with its clock, scan enable and data low never switches.
proc build_group {group} {
  set cells {}
  set loads $::tie_loads
  set ties 0
  set index {}
  for {set copy 0} {$copy < $::copies} {incr copy} {
    foreach {role master count} $::base_group {
      for {set k 0} {$k < $count} {incr k} {
        set number [expr {[dict exists $index $role] ? [dict get $index $role] : 0}]
        dict set index $role [expr {$number + 1}]
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] \
          spare_${group}_$role$number]
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$loads == $::tie_loads} {
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::tie_master] \
              spare_${group}_tie$ties]
            set low [odb::dbNet_create $::block spare_${group}_low$ties]
            foreach output [$tie getITerms] {
              if {[$output isOutputSignal]} {
                $output connect $low
              }
            }
            lappend cells $tie
            incr ties
            set loads 0
          }
          [$inst findITerm [$mterm getName]] connect $low
          incr loads
        }
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Cells go side by side in rows of the set width, centred on the point.
# The detailed placement that follows legalizes them among their neighbours.
proc place_group {cells point} {
  set pad [expr {2 * $::env(PADDING) * $::site_width}]
  set rows 1
  set cursor 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] + $pad}]
    if {$cursor + $width > $::row_width} {
      incr rows
      set cursor 0
    }
    set cursor [expr {$cursor + $width}]
  }
  lassign $point x y
  set height [expr {$rows * $::row_height}]
  set x0 [clear_of_macros [expr {$x - $::row_width / 2}] [expr {$y - $height / 2}] $::row_width $height]
  set x0 [expr {max([$::core xMin], min($x0, [$::core xMax] - $::row_width))}]
  set x0 [expr {[$::core xMin] + ($x0 - [$::core xMin]) / $::site_width * $::site_width}]
  set y0 [expr {$y - $height / 2}]
  set y0 [expr {max([$::core yMin], min($y0, [$::core yMax] - $height))}]
  set y0 [expr {[$::core yMin] + ($y0 - [$::core yMin]) / $::row_height * $::row_height}]

  set cursor 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] + $pad}]
    if {$cursor + $width > $::row_width} {
      set y0 [expr {$y0 + $::row_height}]
      set cursor 0
    }
    $inst setOrient [dict get $::row_orient $y0]
    $inst setLocation [expr {$x0 + $cursor + $pad / 2}] $y0
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
}

# The database refuses to connect a pin of a dont_touch cell, which stops
# the tree builder at any such register, so spare flops stay free of it.
# With clock and data tied they give repair nothing to change. Repair would
# give every tied pin a tie cell of its own, so the tie nets are held whole
# under dont_touch and repair reports them as left alone.
set total [dict create flops 0 gates 0 ties 0]
dict for {group point} $points {
  set cells [build_group $group]
  place_group $cells $point
  set count [dict create flops 0 gates 0 ties 0]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict incr count flops
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    if {[string match TIE* $master]} {
      dict incr count ties
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set_dont_touch [get_nets [[$output getNet] getName]]
        }
      }
    } else {
      dict incr count gates
    }
  }
  dict for {kind value} $count {
    dict incr total $kind $value
  }
  puts [format "spare: %-12s %3d flops %3d gates %3d ties at %.1f %.1f um" $group \
    [dict get $count flops] [dict get $count gates] [dict get $count ties] \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}
puts [format "spare: %d groups, %d flops, %d gates, %d ties" [dict size $points] \
  [dict get $total flops] [dict get $total gates] [dict get $total ties]]
