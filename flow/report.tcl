# ==============================================================================
# report.tcl : placed timing, area and Vt mix
# ==============================================================================

# Placed stages estimate from the placement, later ones say what they read
if {![info exists parasitics]} {
  set parasitics placement
}
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end \
  -digits 1 > $reports/$stage.endpoints.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
if {[info exists ::clock_tree_built]} {
  report_clock_skew -digits 1 > $reports/$stage.skew.rpt
  report_clock_min_period > $reports/$stage.period.rpt
}

set metrics [dict create stage $stage]
dict set metrics setup_wns_ps [format %.1f [worst_slack -max]]
dict set metrics setup_tns_ps [format %.1f [total_negative_slack -max]]
dict set metrics hold_wns_ps  [format %.1f [worst_slack -min]]
if {[info exists ::env(FAST_LIB_FILES)]} {
  foreach corner {slow fast} {
    dict set metrics setup_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    dict set metrics hold_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] > 0} {
    dict set metrics wns_${name}_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
}

# ------------------------------------------------------------------------------
# Area and cells
# ------------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set metrics cells $cells
dict set metrics cell_area_um2 [format %.1f $cell_area]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics macro_area_um2 [format %.1f $macro_area]
dict set metrics utilization [format %.3f [expr {$cell_area / ($core_area - $macro_area)}]]
dict for {vt count} $vt_count {
  dict set metrics vt_${vt}_share [format %.3f [expr {double($count) / max($cells, 1)}]]
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
set tree 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set loads [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      incr loads -1
    } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
      incr tree
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
dict set metrics scan_en_buffers $tree
dict set metrics scan_en_widest_fanout $widest

set handle [open $reports/$stage.metrics w]
dict for {key value} $metrics {
  puts $handle [format "%-24s %s" $key $value]
  puts [format "%-24s %s" $key $value]
}
close $handle
