# SCAN FLOPS
# scan_replace leaves the scan pins open. Each enable goes to scan_en at once, and each scan
# input is looped back from its own output until the chains are stitched after placement.
proc scan_swap {enable_port} {
  scan_replace
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    set data_pin [$inst findITerm SCD]
    if {$enable_pin eq "NULL" || $data_pin eq "NULL"} {
      continue
    }
    $enable_pin connect $enable
    $data_pin connect [[$inst findITerm Q] getNet]
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to scan flip-flops"
  return $swapped
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# CHAIN ORDER
# Every scan port is on the east edge, so each chain covers one horizontal band of the
# flops: west along the band's upper half and back east along its lower half. Both of its
# ends then lie at the east edge, and each scan wire runs to a neighbour in the band.
proc scan_bands {insts chains} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  set result {}
  set cursor 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {([llength $keyed] - $cursor + $chains - $chain - 1) / ($chains - $chain)}]
    set band [lrange $keyed $cursor [expr {$cursor + $count - 1}]]
    incr cursor $count
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend result [lmap entry [concat $upper $lower] {lindex $entry 2}]
  }
  return $result
}

# A synchronizer's first stage is always followed by its own second stage, so no chain ends
# on it and its output feeds no other flop.
proc keep_synchronizers {chains} {
  set followers {}
  foreach chain $chains {
    foreach inst $chain {
      if {![string match {*first_stage*} [$inst getName]]} {
        continue
      }
      foreach sink [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "D" && [is_scan_flop [$sink getInst]]} {
          dict set followers $inst [$sink getInst]
        }
      }
    }
  }
  set moved [dict values $followers]
  set result {}
  foreach chain $chains {
    set order {}
    foreach inst $chain {
      if {$inst in $moved} {
        continue
      }
      lappend order $inst
      if {[dict exists $followers $inst]} {
        lappend order [dict get $followers $inst]
      }
    }
    lappend result $order
  }
  return $result
}

# STITCHING
# The scan outputs are tied low in the RTL. The tie is removed and the port takes the last
# flop's output net.
proc scan_stitch {chain_flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $chain_flops {
    set data_pin [$inst findITerm SCD]
    $data_pin disconnect
    $data_pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set output [$block findBTerm $scan_out]
  set tied [$output getNet]
  $output disconnect
  set loads [llength [$tied getITerms]]
  if {$loads == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  } elseif {[$tied getName] eq $scan_out} {
    # A shared tie keeps its other loads. Its net gives up the port's name, because the
    # written netlist would otherwise join the tie to the port.
    $tied rename "[regsub -all {\W+} $scan_out _]tie"
  }
  $output connect $previous
}

# Chains of one clock domain, from consecutive scan ports.
proc scan_chains {clock first_chain chains} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set index $first_chain
  foreach members [keep_synchronizers [scan_bands $flops $chains]] {
    scan_stitch $members "scan_in\[$index\]" "scan_out\[$index\]"
    puts "scan: chain $index on $clock has [llength $members] flip-flops"
    incr index
  }
  return [llength $flops]
}
