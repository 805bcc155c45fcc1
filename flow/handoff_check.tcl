# ==============================================================================
# handoff_check.tcl : one level's hand-off views in a fresh session
# ==============================================================================

set report [open [file normalize $::env(REPORT)] w]
set design $::env(DESIGN)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------------------
# The mode file sources its crossings file by bare name, so it is read from
# its own folder, as a chip team would keep it.
if {$::env(SESSION) eq "netlist"} {
  set here [pwd]
  cd $::env(SDC_DIR)
  read_sdc $::env(SDC_FILE)
  cd $here
  read_spef $::env(SPEF_FILE)

  # A driver whose net has no load has no wire, so no parasitics either
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  puts $annotation
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set net {}
    if {[llength $pin] == 1 && [$pin net] ne "NULL"} {
      set net [$pin net]
    } elseif {[llength $port] == 1} {
      set net [get_nets -quiet $name]
    }
    set loads {}
    if {[llength $net]} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    set found [expr {[llength $pin] + [llength $port] == 1}]
    puts $report "unannotated\t$name\t[expr {$found ? [llength $loads] : "unknown"}]"
  }

  # Gaps in the constraints go to the report, apart from reading faults.
  # Reset and configuration ports are asynchronous and bounded by maximum
  # delays alone, so the input delay listing is left out.
  with_output_to_variable gaps {
    check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
  }
  foreach line [split [string trim $gaps] \n] {
    puts $report "setup\t[string trim $line]"
  }
  report_clock_properties

  foreach clock [all_clocks] {
    set sources {}
    foreach pin [$clock sources] {
      set kind [expr {[sta::Pin_is_top_level_port $pin] ? "port" : "pin"}]
      lappend sources "$kind:[get_full_name $pin]"
    }
    set waveform [lmap edge [$clock waveform] {expr {$edge * 1e12}}]
    puts $report "clock\t[get_name $clock]\t[expr {[$clock period] * 1e12}]\t$waveform\t[$clock is_generated]\t$sources"
  }
  close $report
  exit
}

# ------------------------------------------------------------------------------
# Abstract and timing view as one cell
# ------------------------------------------------------------------------------
read_sdc $::env(SDC_FILE)
report_clock_properties

foreach port [get_ports *] {
  puts $report "port\t[get_full_name $port]\t[get_property $port direction]"
}

set master [[ord::get_db] findMaster $design]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    puts $report "lef\t[$mterm getName]\t[string tolower [$mterm getIoType]]"
  }
}

foreach pin [get_lib_pins */$design/*] {
  if {![$pin is_bus]} {
    puts $report "lib\t[get_property $pin name]\t[get_property $pin direction]\t[get_property $pin is_clock]"
  }
}

foreach arcs [[sta::find_liberty_cell $design] timing_arc_sets] {
  set from [$arcs from]
  set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
  puts $report "arc\t$from_name\t[[$arcs to] name]\t[$arcs role]"
}

# The clocks of the constraints that reach each pin of the cell
foreach pin [get_pins u_block/*] {
  foreach clock [get_property $pin clocks] {
    puts $report "reached\t[get_property $pin lib_pin_name]\t[get_name $clock]"
  }
}
close $report
