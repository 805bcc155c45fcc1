# ==============================================================================
# eco_totana_pa.tcl : top changes on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Setup repair can take out the buffer of an input port and leave the port
# on logic gates (link1_rx_ready). Every input that switches gets its buffer
# back. Clock ports and the test inputs, held in every functional mode, are
# left as they are.
set held_ports {clk_core clk_tx scan_en test_mode}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend held_ports clk_rx$lane
}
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
  set buffer [[lindex [$net getITerms] 0] getInst]
  lappend eco_nets $net [[$buffer findITerm Y] getNet]
  puts "eco: [$buffer getName] on input $name"
}

# ------------------------------------------------------------------------------
# Long nets of logic gates
# ------------------------------------------------------------------------------
# Where the level asks for it, a signal net whose pins span more than
# LONG_NET_BUFFER um (half perimeter) and whose driver is a logic gate, not a
# buffer or a block, gets a buffer at its driver. Sign-off's extracted timing
# finds such nets over the slew limit where the router's estimate does not
# (the link ports' reset gate in release 3.0, 232 um on an INVx2).
if {[info exists ::env(LONG_NET_BUFFER)]} {
  set dbu [$block getDefUnits]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [string match BUF* $driver] || ![string match *_ASAP7_* $driver]} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::env(LONG_NET_BUFFER)} {
      lappend long_nets $net $driver $span
    }
  }
  foreach {net driver span} $long_nets {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name long_net_buffer \
      -net_name long_net_buffered
    foreach iterm [[$block findNet $name] getITerms] {
      if {[string match long_net_buffer* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    foreach iterm [$buffer getITerms] {
      set buffered [$iterm getNet]
      if {$buffered ne "NULL" && ![$buffered isSpecial]} {
        lappend eco_nets $buffered
      }
    }
    puts [format "eco: %s on %s, %.1f um from %s" [$buffer getName] $name $span $driver]
  }
}
