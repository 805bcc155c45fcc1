# ==============================================================================
# measure_timing.tcl : flat or top-only timing of one mode and corner
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set name $::env(MODE)_$::env(CORNER)
file delete $out_dir/$name.txt $out_dir/$name.arrivals.tsv $out_dir/$name.reference
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# With LANE_NETLIST empty the lanes stay the hardened view of the corner.
if {$::env(LANE_NETLIST) ne ""} {
  read_verilog $::env(LANE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design totana_pa

read_spef $::env(TOP_SPEF)
if {$::env(LANE_NETLIST) ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

# ------------------------------------------------------------------------------
# Clock tree present
# ------------------------------------------------------------------------------
# A net that clocks more than MAX_LEAF registers means the tree below it was
# never built, so clocks stay ideal and the clock figures are not written.
set widest 0
set widest_net ""
foreach pin [all_registers -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr leaves $net
  if {[dict get $leaves $net] > $widest} {
    set widest [dict get $leaves $net]
    set widest_net $net
  }
}
set tree [expr {$widest <= $::env(MAX_LEAF)}]
set ::clock_tree_built $tree

read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Crossings inside the lanes
# ------------------------------------------------------------------------------
# The top's constraints see each lane through its view, so the lane's own
# crossing bounds are set again here on each copy, with the same periods in
# both modes, as the lane's constraints give them.
if {$::env(LANE_NETLIST) ne ""} {
  set core_period 888.89
  set line_period 1715.15
  set core [get_clocks clk_core]

  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tx] -to $core
  set_false_path -hold -from [get_clocks clk_tx] -to $core

  foreach lane $lanes {
    set rx [get_clocks clk_rx[string index $lane end]]
    set_max_delay $core_period -ignore_clock_latency -from $rx -to $core
    set_false_path -hold -from $rx -to $core
    set_max_delay $line_period -ignore_clock_latency -from $core -to $rx
    set_false_path -hold -from $core -to $rx

    foreach sync {u_rx_buffer.u_write_gray_sync u_rx_buffer.u_read_gray_sync
                  u_tx_buffer.u_write_gray_sync u_tx_buffer.u_read_gray_sync} {
      set_max_delay $core_period -ignore_clock_latency -to [get_pins $lane/$sync.stage1*/D]
    }

    set_max_delay $line_period -through [get_pins $lane/cfg_*]
    set_false_path -hold -through [get_pins $lane/cfg_*]
  }
}

# ------------------------------------------------------------------------------
# Core-clock port budgets
# ------------------------------------------------------------------------------
# The constraints count each core-clock port budget from the register nearest
# the mean clock arrival at the registers that the session sees. With the
# lanes as views these are the top's own registers, and that reference is the
# budget given to the chip (Integration notes, section 4.2). Flat, the lanes'
# registers join the mean and the reference moves about 25 ps later. So the
# run of the top alone writes the reference that its constraints chose, and
# the flat run moves its core-clock budgets to that register. Every other
# budget stays as the constraints set it.
proc core_budgets {file} {
  set lines {}
  set references {}
  set ports {input {} output {}}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]
        || ![string match {*-clock \[get_clocks {clk_core}\]*} $line]} {
      continue
    }
    if {![regexp {(-reference_pin \[get_pins \{[^\}]*\}\])} $line -> reference]} {
      continue
    }
    if {![regexp {(\[get_ports \{[^\}]*\}\])$} $line -> port]} {
      error "core budgets: no port in '$line'"
    }
    lappend lines [list $line $reference]
    dict set references $reference 1
    dict lappend ports $direction $port
  }
  close $handle
  return [list $lines [dict keys $references] $ports]
}

set core_reference none
set moved 0
if {$tree} {
  write_sdc -no_timestamp $out_dir/$name.read.sdc
  lassign [core_budgets $out_dir/$name.read.sdc] lines references ports
  if {[llength $references] > 1} {
    error "core budgets: [llength $references] references of clk_core: $references"
  }
  if {$::env(LANE_NETLIST) eq ""} {
    set core_reference [expr {[llength $references] ? [lindex $references 0] : "none"}]
    set handle [open $out_dir/$name.reference w]
    puts $handle $core_reference
    close $handle
  } else {
    set handle [open $::env(TOP_REFERENCE)]
    set core_reference [string trim [read $handle]]
    close $handle
    if {($core_reference eq "none") != ([llength $lines] == 0)} {
      error "core budgets: the top alone has reference '$core_reference', the flat run [llength $lines] budgets"
    }
    foreach {direction list} $ports {
      foreach port [lsort -unique $list] {
        unset_${direction}_delay -clock [get_clocks clk_core] [subst $port]
      }
    }
    foreach entry $lines {
      lassign $entry line reference
      eval [string map [list $reference $core_reference] $line]
      incr moved
    }
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set handle [open $out_dir/$name.txt w]
puts $handle [format "%-16s %s" tree [expr {$tree ? "built" : "none"}]]
puts $handle [format "%-16s %d %s" widest_leaf $widest $widest_net]
puts $handle [format "%-16s %s" core_reference $core_reference]
puts $handle [format "%-16s %d" core_budgets $moved]
puts $handle [format "%-16s %.1f" setup_wns_ps [worst_slack -max]]
puts $handle [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $handle [format "%-16s %.1f" hold_wns_ps [worst_slack -min]]
puts $handle [format "%-16s %.1f" hold_tns_ps [total_negative_slack -min]]
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out_dir/$name.hold.rpt

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Late rising arrival at every register clock pin and at the trunk gates.
# The SRAMs and the clock gates are no sinks of the tree. Without LEF the
# timer cannot tell a macro, so registers are taken from the kit's cells.
if {!$tree || $::env(CLOCKS) eq "0"} {
  exit
}
set handle [open $out_dir/$name.arrivals.tsv w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]] || [get_property $cell is_clock_gate]} {
      continue
    }
    puts $handle "register\t$clock_name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
foreach pin [get_pins {u_lane_gate*.u_gate.u_icg/CLK u_link_gate*.u_gate.u_icg/CLK
                       u_clock_divider.u_gate.u_icg/CLK}] {
  puts $handle "gate\tclk_core\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
close $handle
