# ==============================================================================
# handoff_arrivals.tcl : clock entries and gate arrivals, both levels flat
# ==============================================================================

set out_file [file normalize $::env(OUT_FILE)]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design totana_pa

read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
  read_spef -path $lane $::env(LANE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode file sources its crossings file by bare name, so it is read from
# its own folder. Port budgets count from the built tree.
set ::clock_tree_built 1
set here [pwd]
cd $::env(SDC_DIR)
read_sdc $::env(SDC_FILE)
cd $here
set_propagated_clock [all_clocks]

set handle [open $out_file w]
puts $handle "corner\t$::env(CORNER)"

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
foreach pin [get_pins {u_lane_gate*.u_gate.u_icg/CLK u_link_gate*.u_gate.u_icg/CLK
                       u_clock_divider.u_gate.u_icg/CLK}] {
  puts $handle "gate\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}

# ------------------------------------------------------------------------------
# Forwarded register clock
# ------------------------------------------------------------------------------
set forwarded [get_ports clk_reg_out]
puts $handle "forwarded\tclk_reg_out\t[get_property $forwarded arrival_max_rise]\t[get_property $forwarded arrival_min_rise]"

# ------------------------------------------------------------------------------
# Register latency
# ------------------------------------------------------------------------------
# Rising-edge registers of each clock port, kit cells only, clock gates left
# out. The port budgets of the top count from its own registers, so the core
# clock is also given without the lanes.
proc latency {handle clock scope pins} {
  set count 0
  set earliest ""
  set latest ""
  set middle 0.0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {$scope eq "top" && [string match u_lane*/* [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set middle [expr {$middle + ($early + $late) / 2.0}]
    incr count
  }
  if {$count} {
    puts $handle "latency\t$clock\t$scope\t$count\t$earliest\t[expr {$middle / $count}]\t$latest"
  }
}

foreach clock {clk_core clk_tx clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7} {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  latency $handle $clock all $pins
  if {$clock eq "clk_core"} {
    latency $handle $clock top $pins
  }
  set port [get_ports $clock]
  puts $handle "transition\t$clock\t[get_property $port slew_max_rise]\t[get_property $port slew_min_rise]"
}
close $handle
