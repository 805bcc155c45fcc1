# ==============================================================================
# floorplan.tcl : outline, macros, pins, scan cells and taps
# ==============================================================================

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------
set plan_dir $build_dir/floorplan
source $plan_dir/outline.tcl
source $platform/openRoad/make_tracks.tcl

source $plan_dir/pins.tcl
if {![all_pins_placed]} {
  error "floorplan: some ports have no pin"
}

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Macros, keep-outs and taps
# ------------------------------------------------------------------------------
# Rows are cut at a keep-out as at a macro, or taps would be put into it.
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$bbox xMin]
    set right [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $left) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west $step
    }
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    set east [expr {($right - $start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $step
    }
  }
}

if {[file exists $plan_dir/macros.tcl]} {
  source $plan_dir/macros.tcl
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# ------------------------------------------------------------------------------
# Gate sites
# ------------------------------------------------------------------------------
# Each regional gate and its enable register are fixed side by side on the
# first free sites from the planned point, so that the enable path keeps the
# same trunk tap as the gate. They keep the placement padding from others.
proc free_site {inst x y} {
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set pad [expr {$::env(PADDING) * $step}]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
  set height [[$inst getMaster] getHeight]
  set x [expr {$x - $pad}]
  while 1 {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $x + $width && $x < [$box xMax] &&
          [$box yMin] < $y + $height && $y < [$box yMax]} {
        set clear 0
        set x [expr {$x + $step}]
        break
      }
    }
    if {$clear} {
      return [expr {$x + $pad}]
    }
  }
}

proc fix_at {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  set x [free_site $inst $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [expr {$x + [[$inst getMaster] getWidth] + 2 * $::env(PADDING) * $step}]
}

proc place_gate {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "floorplan: no gate $name"
  }
  set y [expr {round($y * $dbu)}]
  set next [fix_at $gate [expr {round($x * $dbu)}] $y]

  fix_at [enable_register $gate] $next $y
}


if {[file exists $plan_dir/gates.tcl]} {
  source $plan_dir/gates.tcl
}

report_design_area
write_db $build_dir/1_floorplan.odb
