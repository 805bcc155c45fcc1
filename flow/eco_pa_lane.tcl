# ==============================================================================
# eco_pa_lane.tcl : lane changes on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Setup repair can take out the buffer of an input port and leave the port
# on a register pin (rst_rx_n on its synchronizer's reset). Every input that
# switches gets its buffer back. Clock ports and the test inputs, held in
# every functional mode, are left as they are.
set held_ports {clk_core clk_core_free clk_tx clk_rx scan_en test_mode}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in $held_ports || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffered
  foreach iterm [$net getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  lappend eco_nets $net [[$buffer findITerm Y] getNet]
  puts "eco: [$buffer getName] on input $name"
}
