# TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own, which here means one for each
# flop without a reset. The loads of ordinary cells are shared out instead, at most fanout to
# a cell, in name order, so that the bits of one register share a tie. A macro pin keeps a
# tie of its own, which placement puts at the pin. Shared along an SRAM's pin edge, one tie
# drove pins far apart and broke the SRAM's input slew limit at the typical and fast corners.
# A tie that drives a port keeps the port alone, and its other loads are shared out too.
proc share_ties {master_name port_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        $iterm disconnect
      }
    }
    if {![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  set groups {}
  set shared {}
  foreach load [lsort -dictionary -index 0 $loads] {
    if {[[[[lindex $load 1] getInst] getMaster] isBlock]} {
      lappend groups [list $load]
    } else {
      lappend shared $load
    }
  }
  set macro_pins [llength $groups]
  for {set first 0} {$first < [llength $shared]} {incr first $fanout} {
    lappend groups [lrange $shared $first [expr {$first + $fanout - 1}]]
  }

  set count 0
  foreach group $groups {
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
  puts "ties: [llength $loads] pins on $count $master_name cells, $macro_pins of them macro pins with a cell each"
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
