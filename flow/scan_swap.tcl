# ==============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ==============================================================================

# Only DFFHQNxN has a twin (SDFHxN, with QN as well). Flops with an
# asynchronous reset have none and stay off the chains, as do the names
# listed in KEEP_PLAIN. swapMaster refuses a master with more pins, so each
# flop is made again under its own name, which the equivalence check pairs.
set block [ord::get_db_block]
set scan_net [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive corner]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $::env(KEEP_PLAIN) {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$corner] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_net
  incr swapped
}
puts "scan flops: $swapped swapped, $kept kept plain"
