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

  # A member that starts even partly outside its fence stops the detailed placer (DPL-0017,
  # reported on another cell of the fence), as a wire buffer on an SRAM pin at the end of a
  # bank did. Every member is drawn inside its fence first.
  set drawn 0
  foreach group [$block getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      set inside_x [expr {max([$box xMin], min([$box xMax] - [$master getWidth], $x))}]
      set inside_y [expr {max([$box yMin], min([$box yMax] - [$master getHeight], $y))}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr drawn
      }
    }
  }
  puts "fences: $drawn members drawn inside their fence"
}

# TIES BY POSITION
# Ties are shared out by name before placement, and the bits of one register can then lie
# far apart, for example the return registers along a bank's 784 um pin edge. A tie net
# several hundred um long breaks the antenna ratio at its gates and cannot take a diode, so
# once the cells are placed the loads of ordinary cells are shared out again by position:
# by squares of the given span, at most fanout to a tie, each tie placed among its loads.
proc regroup_ties {master_name port_name fanout span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set before 0
  set squares {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend squares [list [expr {$x / $span}] [expr {$y / $span}]] [list $x $y $iterm]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr before
  }

  set count 0
  foreach square [lsort -dictionary [dict keys $squares]] {
    set members [lsort -integer -index 0 [dict get $squares $square]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set prefix ""
      regexp {^(.*/)} [[[lindex $group 0 2] getInst] getName] -> prefix
      set name "${prefix}${master_name}_local_$count"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_$port_name"]
      [$tie findITerm $port_name] connect $tie_net
      foreach member $group {
        [lindex $member 2] connect $tie_net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  puts "ties: $before shared $master_name cells replaced by $count, each within a square of [expr {$span / [$block getDbUnitsPerMicron]}] um"
}

# MACRO OUTPUTS
# An SRAM output may drive only 64 fF, about 300 um of wire. A return capture flop is
# therefore moved to its bank's data pin, just outside the macro, where its fence holds it.
# A pointer table's outputs feed the gather's merge of the three tables, across the center
# gap, so each gets a buffer at its pin and each merge gate goes to the middle of its own
# loads, which leaves the long wires to the buffers and not to a weak gate.
proc place_macro_outputs {buffer_name clearance} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops 0
  set buffers 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
        set y [expr {[$box yMax] + $clearance}]
      } else {
        set y [expr {[$box yMin] - $clearance - $row_height}]
      }
      set loads {}
      foreach sink [$net getITerms] {
        if {$sink ne $iterm} {
          lappend loads $sink
        }
      }
      if {![llength $loads]} {
        continue
      }
      if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isSequential]} {
        set flop [[lindex $loads 0] getInst]
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
        incr flops
        continue
      }
      set name [$macro getName]_[[$iterm getMTerm] getName]
      set name [string map {\\ "" [ _ ] "" . _ / _} $name]_buffer
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      incr buffers
      foreach load $loads {
        set gate [$load getInst]
        set points {}
        foreach gate_output [$gate getITerms] {
          if {[$gate_output isOutputSignal] && [$gate_output getNet] ne "NULL"} {
            foreach sink [[$gate_output getNet] getITerms] {
              if {$sink ne $gate_output} {
                lappend points [[$sink getInst] getLocation]
              }
            }
          }
        }
        if {[[$gate getMaster] isSequential] || ![llength $points]} {
          continue
        }
        set gate_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set gate_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $gate setLocation $gate_x $gate_y
        incr gates
      }
    }
  }
  puts "macro outputs: $flops capture flops moved to their pins, $buffers pins buffered, $gates gates moved to their loads"
}
