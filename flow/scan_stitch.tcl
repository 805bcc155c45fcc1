# ==============================================================================
# scan_stitch.tcl : scan chains joined in their planned order
# ==============================================================================

source flow/setup.tcl
load_stage 3_1_global.odb
source $build_dir/scan/chains.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------
# The RTL ties scan_out low, so each output is taken off its tie cell first.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  return $bterm
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
foreach chain $scan_chains {
  lassign $chain index flops
  set previous [port_net "scan_in\[$index\]"]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no register $name"
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_${index}_$name"]
    }
    set previous [$qn getNet]
  }
  [free_output "scan_out\[$index\]"] connect $previous
  puts "chain $index: [llength $flops] registers"
}

write_db      $build_dir/3_2_scan.odb
write_def     $build_dir/3_2_scan.def
write_verilog $build_dir/3_2_scan.v
