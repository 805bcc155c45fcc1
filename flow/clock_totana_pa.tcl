# ==============================================================================
# clock_totana_pa.tcl : core clock trunk, regional trees, line clocks
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_port [$block findBTerm clk_core]
set core_net  [$core_port getNet]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Gates and their enable registers
# ------------------------------------------------------------------------------
# The thirteen gates are the clock gates on the core clock port.
set gates {}
set enables {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    dict set enables [$inst getName] [enable_register $inst]
  }
}
if {[llength $gates] != 13} {
  error "clock: [llength $gates] gates on clk_core, 13 planned"
}
set gate_xs [lmap gate $gates {pin_x [$gate findITerm CLK]}]
set west [tcl::mathfunc::min {*}$gate_xs]
set east [tcl::mathfunc::max {*}$gate_xs]
set span [expr {$east - $west}]

# ------------------------------------------------------------------------------
# Trunk places
# ------------------------------------------------------------------------------
# A binary trunk along the north strip: the root at the midpoint of the
# outermost gates, two branch buffers a quarter of the span either side and
# four taps an eighth further out, so that every tap is the same trunk length
# from the root. The taps then stand within an eighth of the span of their
# gates.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set trunk_row {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y + 3 * [[$row getSite] getHeight] <= [$core yMax] &&
      ($trunk_row eq "" || $y > [[$trunk_row getBBox] yMin])} {
    set trunk_row $row
  }
}
set trunk_y [[$trunk_row getBBox] yMin]

proc overlaps_fixed {x y width height} {
  set pad [expr {2 * $::env(PADDING) * $::site_width}]
  set x [expr {$x - $pad}]
  set width [expr {$width + 2 * $pad}]
  foreach inst [$::block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && $x < [$box xMax] &&
        [$box yMin] < $y + $height && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Fixed on the first free sites from the planned point, in either direction
proc place_fixed {inst x y orient} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [expr {round(($x - $width / 2) / double($::site_width)) * $::site_width}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set here [expr {$x + $sign * $step * $::site_width}]
      if {![overlaps_fixed $here $y $width $height]} {
        $inst setOrient $orient
        $inst setLocation $here $y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "clock: no free site for [$inst getName]"
}

proc trunk_buffer {name cell x input_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_fixed $inst $x $::trunk_y [$::trunk_row getOrient]
  puts [format "clock trunk: %s at %.3f um" $name [microns [[$inst getBBox] xMin]]]
  lappend ::trunk_nets $net
  lappend ::trunk_cells $inst
  return $net
}

set trunk_nets  [list $core_net]
set trunk_cells {}
set middle [expr {($west + $east) / 2}]
set quarter [expr {$span / 4}]
set eighth  [expr {$span / 8}]
puts [format "clock trunk: entry %.3f um, gates from %.3f to %.3f um" \
  [microns $middle] [microns $west] [microns $east]]

# The port's loads are taken off before the root joins it
set sinks {}
foreach iterm [$core_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
set root_net [trunk_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $middle $core_net]
set taps {}
foreach side {-1 1} {
  set branch_x [expr {$middle + $side * $quarter}]
  set branch_net [trunk_buffer clock_trunk_branch[expr {$side < 0 ? 0 : 1}] \
    BUFx16f_ASAP7_75t_L $branch_x $root_net]
  foreach twig {-1 1} {
    set tap_x [expr {$branch_x + $twig * $eighth}]
    lappend taps $tap_x [trunk_buffer clock_trunk_tap[llength $taps] \
      BUFx12f_ASAP7_75t_L $tap_x $branch_net]
  }
}

proc nearest_tap {x} {
  set best ""
  foreach {tap_x net} $::taps {
    if {$best eq "" || abs($tap_x - $x) < $best_gap} {
      set best $net
      set best_gap [expr {abs($tap_x - $x)}]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Sinks onto the taps
# ------------------------------------------------------------------------------
# Gates and their enable registers hang on the tap itself. The rest of the
# free-running logic, and the lanes' free-running pins, hang on a buffer
# beside each tap, under which the tree builder grows a tree.
set free_nets {}
foreach {tap_x tap_net} $taps {
  set buffer [trunk_buffer clock_free[dict size $free_nets] BUFx12f_ASAP7_75t_L $tap_x $tap_net]
  dict set free_nets $tap_net [lindex $trunk_nets end]
}
set gated_registers {}
foreach gate $gates {
  lappend gated_registers [[dict get $enables [$gate getName]] findITerm CLK]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[lsearch -exact $gates $inst] >= 0} {
    $iterm connect [nearest_tap [pin_x $iterm]]
  } elseif {[lsearch -exact $gated_registers $iterm] >= 0} {
    set gate [lindex $gates [lsearch -exact $gated_registers $iterm]]
    $iterm connect [nearest_tap [pin_x [$gate findITerm CLK]]]
  } else {
    $iterm connect [dict get $free_nets [nearest_tap [pin_x $iterm]]]
  }
}

# ------------------------------------------------------------------------------
# Trunk wiring rule
# ------------------------------------------------------------------------------
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [lrange $trunk_nets 0 7] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [lrange $trunk_nets 0 7] {
  set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------------------
# SRAM and forwarded clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins, and the forwarded register
# clock's output buffer, are taken off first and hung on the nearest leaf of
# the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      # A write clock behind a gate of its own keeps that gate
      set net [$iterm getNet]
      if {[llength [$net getITerms]] == 2} {
        continue
      }
      lappend held $iterm $net
      $iterm disconnect
    }
  }
}
set forwarded [[$block findBTerm clk_reg_out] getNet]
foreach iterm [$forwarded getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_input [[$iterm getInst] findITerm A]
    lappend held $forward_input [$forward_input getNet]
    $forward_input disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Trees under the free-running buffers, under each link and divider gate, and
# for the transmit and recovered clocks. A lane gate drives its lane's clock
# pin alone, a few microns away, and gets no tree.
set tree_nets [lmap net [dict values $free_nets] {$net getName}]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {![string match u_lane_gate* [$gate getName]]} {
    lappend tree_nets [$net getName]
  }
}
foreach port [concat clk_tx [lmap lane {0 1 2 3 4 5 6 7} {format clk_rx%d $lane}]] {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew 20 -apply_ndr none

# Leaf nets of a tree: nets driven by a buffer that the tree builder added
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_distance {net iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set box [[$other getInst] getBBox]
      return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return 1e12
}

# An SRAM clock pin loads as much as forty registers, so it gets a buffer of
# its own beside the nearest leaf buffer, fed from the same net, and the
# leaf's registers keep their slew.
foreach {iterm root} $held {
  set best ""
  foreach leaf [leaf_nets $root] {
    set distance [driver_distance $leaf $iterm]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sink [$iterm getInst]
  if {[[$sink getMaster] isBlock]} {
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    set name [regsub -all {[^A-Za-z0-9_]} "[$sink getName]_[[$iterm getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set best $net
  }
  $iterm connect $best
  puts "clock: [$sink getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------
# Each branch below the trunk (a free-running buffer, a link or divider gate,
# a lane gate) is timed by the mean clock arrival of its registers at the
# slow corner. A lane's registers lie a tree below its pin, which the lane's
# timing view gives as its clock tree path. Early branches get delay buffers
# at their root until every mean is within one buffer of the latest.
proc lane_tree_path {} {
  foreach lib $::env(LIB_FILES) {
    if {![string match *pa_lane_ss.lib $lib]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk_core")} $text]
    set text [string range $text $start [string first {pin("clk_core_free")} $text]]
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $kind]
      regexp $pattern $text -> values
      set total [expr {$total + [lindex [split $values ,] 3]}]
    }
    return [expr {$total / 2}]
  }
  error "clock: no slow timing view of the lane"
}
set lane_tree_path [lane_tree_path]
puts [format "clock: lane clock tree path %.1f ps" $lane_tree_path]
set ::clock_tree_built 1
read_wired_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc branch_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$iterm isClocked] && ![string match ICG* $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc branch_mean {net extra} {
  set sinks [branch_sinks $net]
  set count [llength $sinks]
  set stride [expr {max(1, $count / 40)}]
  set total 0.0
  set timed 0
  for {set index 0} {$index < $count} {incr index $stride} {
    set iterm [lindex $sinks $index]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr timed
    }
  }
  if {$timed == 0} {
    return ""
  }
  set mean [expr {$total / $timed}]
  if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set mean [expr {$mean + $extra}]
  }
  return $mean
}

set branches {}
foreach net [dict values $free_nets] {
  dict set branches [$net getName] 0.0
}
foreach gate $gates {
  set extra [expr {[string match u_lane_gate* [$gate getName]] ? $lane_tree_path : 0.0}]
  dict set branches [[[$gate findITerm GCLK] getNet] getName] $extra
}

# A delay buffer that drives a lane's clock pin alone drives the pin's wire
# and the lane's root buffer. Where LANE_PIN_DRIVER names a cell, it takes
# that cell, so the lane's tree sees the input slew that its timing view
# assumes; a small delay buffer there slows the lane's whole tree, later than
# the view's clock tree path, which flat timing reads as lost hold at the
# lane's inputs.
proc lane_pin_driver {buffer} {
  if {![info exists ::env(LANE_PIN_DRIVER)]} {
    return
  }
  set inst [$::block findInst [get_full_name $buffer]]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      replace_cell $buffer $::env(LANE_PIN_DRIVER)
      return
    }
  }
}

# The latest branch at the start is the aim. A buffer adds about 15 ps, so a
# branch within 10 ps of the aim is left as it is.
set delay_cell BUFx2_ASAP7_75t_L
set tolerance_ps 10.0
for {set round 0} {$round < 12} {incr round} {
  set means {}
  dict for {name extra} $branches {
    set mean [branch_mean [$block findNet $name] $extra]
    if {$mean ne ""} {
      dict set means $name $mean
    }
  }
  if {$round == 0} {
    set aim [tcl::mathfunc::max {*}[dict values $means]]
  }
  set early {}
  dict for {name mean} $means {
    puts [format "clock balance %d: %-28s %6.1f ps" $round $name $mean]
    if {$mean < $aim - $tolerance_ps} {
      lappend early $name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  # The new buffer goes in ahead of the root net's loads, so the root's
  # driver stays as placed and the branch keeps its name
  foreach name $early {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set buffer [insert_buffer -load_pins $loads -buffer_cell $delay_cell \
      -buffer_name clock_delay_${round} -net_name clock_delayed_${round}]
    lane_pin_driver $buffer
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Lane pin alignment
# ------------------------------------------------------------------------------
# A lane is timed with its gated and its free-running core clock pins at one
# time, and paths inside it cross between the two: the core reset synchronizer
# on the free-running clock releases registers on the gated one. The balance
# above aims each branch at its registers' mean arrival, which leaves a lane's
# free-running pin wherever its branch of top registers puts it. Where
# LANE_PIN_ALIGN is set, a lane whose free-running pin arrives earlier than
# its gated pin by more than half a delay buffer at the slow corner gets delay
# buffers ahead of that pin alone. Flat timing judges the result.
if {[info exists ::env(LANE_PIN_ALIGN)]} {
  set align_tolerance_ps 6.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pa_lane"} {
      continue
    }
    set name [$inst getName]
    for {set step 0} {$step < 8} {incr step} {
      set gated [slow_arrival [get_pins $name/clk_core]]
      set free  [slow_arrival [get_pins $name/clk_core_free]]
      if {$gated eq "" || $free eq ""} {
        error "clock: no arrival at the core clock pins of $name"
      }
      puts [format "clock align %d: %-8s gated %6.1f free %6.1f ps" $step $name $gated $free]
      if {$free >= $gated - $align_tolerance_ps} {
        break
      }
      set buffer [insert_buffer -load_pins [get_pins $name/clk_core_free] -buffer_cell $delay_cell \
        -buffer_name clock_align_${name}_${step} -net_name clock_aligned_${name}_${step}]
      lane_pin_driver $buffer
      estimate_parasitics -placement
    }
  }
}
