# TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own, which here means one for each
# flop without a reset and for each SRAM test pin. The loads are shared out instead, at most
# fanout to a cell, in name order, so that the bits of one register or one SRAM share a tie.
# A tie that drives a port is left alone.
proc share_ties {master_name port_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set count 0
  set loads [lsort -dictionary -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    # The tie takes the hierarchy of its first load, which puts it in that load's fence.
    set prefix ""
    regexp {^(.*/)} [[[lindex $group 0 1] getInst] getName] -> prefix
    set name "${prefix}${master_name}_$count"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_$port_name"]
    [$inst findITerm $port_name] connect $net
    foreach load $group {
      [lindex $load 1] connect $net
    }
    incr count
  }
  puts "ties: [llength $loads] pins on $count $master_name cells"
}

# FENCE MEMBERSHIP
# A cell added by repair joins a fence when every load that it drives lies in that fence
# and the cell already stands within reach of it, so the buffers at the bank pins are
# legalized inside the bank front and not beside it.
proc join_fences {reach} {
  set block [ord::get_db_block]
  set owner {}
  set prefixes {}
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set owner $inst $group
      if {[regexp {^(.*/)} [$inst getName] -> prefix]} {
        dict set prefixes $prefix $group
      }
    }
  }
  # A macro inside a fenced module counts as part of that fence.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(.*/)} [$inst getName] -> prefix] && [dict exists $prefixes $prefix]} {
      dict set owner $inst [dict get $prefixes $prefix]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {$sink ne $iterm} {
          set load [$sink getInst]
          dict set groups [expr {[dict exists $owner $load] ? [dict get $owner $load] : "none"}] 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        dict set groups none 1
      }
    }
    if {[dict size $groups] != 1 || [dict exists $groups none]} {
      continue
    }
    set group [lindex [dict keys $groups] 0]
    lassign [$inst getLocation] x y
    set near 0
    foreach box [[$group getRegion] getBoundaries] {
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        set near 1
      }
    }
    if {$near} {
      $group addInst $inst
      dict set owner $inst $group
      incr joined
    }
  }
  puts "fences: $joined repair cells joined a bank front"
}
