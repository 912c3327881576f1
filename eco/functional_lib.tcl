# FUNCTIONAL PATCH
# The patch file (eco/functional_patch.py) gives each new gate and register with its pins,
# and each changed register pin. A pin's net is a new net of the patch, a constant, a port, or
# the net on a pin of the frozen netlist, which the layout keeps under the same cell name.

# The layout escapes the brackets of names that came from the netlist.
proc db_name {name} {
  return [string map {[ \\[ ] \\] / _} $name]
}

proc patch_net {ref} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    new {
      set name [db_name [lindex $ref 1]]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name [lindex $ref 1]]]
      if {$inst eq "NULL"} {
        error "patch: no cell [lindex $ref 1] in the layout"
      }
      set net [[$inst findITerm [lindex $ref 2]] getNet]
      if {$net eq "NULL"} {
        error "patch: [lindex $ref 1]/[lindex $ref 2] has no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $ref 1]] getNet]
      return $net
    }
  }
  error "patch: no net for $ref"
}

# A constant input gets a tie cell of its own, as the flow gives every tie load.
proc patch_constant {inst pin value} {
  set block [ord::get_db_block]
  set name "[$inst getName]_tie_$pin"
  if {$value} {
    set master [[ord::get_db] findMaster sg13g2_tiehi]
    set port L_HI
  } else {
    set master [[ord::get_db] findMaster sg13g2_tielo]
    set port L_LO
  }
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $port] connect $net
  [$inst findITerm $pin] connect $net
  return $tie
}

# Cells are created first and connected after, so that every new net exists when a pin asks
# for it. Registers become scan flip-flops, with their scan pins joined later.
proc apply_patch {gates registers changed} {
  set block [ord::get_db_block]
  set created {}
  set scan_flops {}
  foreach record [concat $gates $registers] {
    lassign $record name master_name pins
    if {[string match "sg13g2_dfrbpq_*" $master_name]} {
      set master_name [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master_name]
      set scan 1
    } elseif {[string match "sg13g2_*df*" $master_name]} {
      error "patch: no scan flip-flop for $master_name ($name)"
    } else {
      set scan 0
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend created $inst
    if {$scan} {
      lappend scan_flops $inst
    }
  }
  set ties {}
  foreach record [concat $gates $registers] {
    lassign $record name master_name pins
    set inst [$block findInst [db_name $name]]
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "const"} {
        lappend ties [patch_constant $inst $pin [lindex $ref 1]]
        continue
      }
      [$inst findITerm $pin] connect [patch_net $ref]
    }
  }
  foreach record $changed {
    lassign $record name pin ref
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $ref]
  }
  puts "patch: [llength $created] cells and [llength $ties] tie cells added, [llength $changed] register pins moved to new logic"
  return [list [concat $created $ties] $scan_flops]
}

# DEAD LOGIC
# Cells whose outputs no longer reach a pin are removed, and their cones after them. Fill,
# taps, macros, registers and the clock tree are never touched. Their output nets are
# destroyed only after incremental global routing, which crashed in updateDirtyRoutes on a
# net destroyed while it was open.
set ::patch_empty_nets {}

proc destroy_empty_nets {} {
  set count 0
  foreach net [lsort -unique $::patch_empty_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr count
    }
  }
  set ::patch_empty_nets {}
  puts "patch: $count empty nets of the dead logic destroyed"
}
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential]} {
        continue
      }
      if {[string match "sg13g2_*gcp*" [$master getName]] || [string match "sg13g2_fill*" [$master getName]]} {
        continue
      }
      set live 0
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set live 1
        }
      }
      if {$outputs == 0 || $live} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        lappend ::patch_empty_nets $net
      }
      set changed 1
    }
  }
  puts "patch: [llength $removed] cells of dead logic removed"
  return $removed
}

# PLACES OF THE NEW CELLS
# Registers start at the middle of the cells of their own unit, gates at the middle of what
# they connect to, and a few passes of averaging settle the cones between them.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  return [$inst getLocation]
}

proc unit_middle {prefix} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix*" [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "patch: no placed cell of $prefix"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc estimate_places {cells units} {
  set places {}
  foreach inst $cells {
    set place {}
    foreach {prefix middle} $units {
      if {[string match "$prefix*" [$inst getName]] || [string match "patch_$prefix*" [$inst getName]]} {
        set place $middle
        break
      }
    }
    if {$place eq {}} {
      set place [lindex $units end]
    }
    dict set places $inst $place
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $cells {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $places $other_inst]} {
            lassign [dict get $places $other_inst] x y
          } elseif {[$other_inst isPlaced]} {
            lassign [$other_inst getLocation] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

# SPREADING
# Averaging alone piles the 2,000 new cells into a few bins beside the register bank at full
# density, which the global router then cannot cross. Each new cell moves instead to the
# nearest 10 um bin that stays under the density given, counting the cells of the start and
# the macros, nearest cells first. (The global placer, with the start fixed, diverged on the
# empty bank fences.)
proc spread_new_cells {cells density} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set size [expr {10 * $unit}]
  set core [$block getCoreArea]
  set columns [expr {[$core dx] / $size}]
  set rows [expr {[$core dy] / $size}]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set capacity [expr {$density * $size * $size}]

  # Occupancy of the start
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0 || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - $origin_x) / $size)}]} \
        {$column <= min($columns - 1, ([$box xMax] - $origin_x) / $size)} {incr column} {
      for {set row [expr {max(0, ([$box yMin] - $origin_y) / $size)}]} \
          {$row <= min($rows - 1, ([$box yMax] - $origin_y) / $size)} {incr row} {
        set overlap_x [expr {min([$box xMax], $origin_x + ($column + 1) * $size) - max([$box xMin], $origin_x + $column * $size)}]
        set overlap_y [expr {min([$box yMax], $origin_y + ($row + 1) * $size) - max([$box yMin], $origin_y + $row * $size)}]
        dict incr used "$column $row" [expr {$overlap_x * $overlap_y}]
      }
    }
  }

  # Nearest cells first, each to the nearest bin with room. Then 15 passes move each cell
  # again, to the bin with room nearest to the middle of what it connects to, so that chains
  # of gates close up again.
  set middle_x 0.0
  set middle_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set middle_x [expr {$middle_x + double($x) / [llength $cells]}]
    set middle_y [expr {$middle_y + double($y) / [llength $cells]}]
  }
  set order {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend order [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst]
  }
  set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
  set bins [dict create]
  foreach inst $order {
    lassign [$inst getLocation] x y
    set bin [nearest_free_bin $x $y $inst $used $capacity $size $origin_x $origin_y $columns $rows]
    dict incr used $bin [cell_area $inst]
    dict set bins $inst $bin
    place_in_bin $inst $bin $size $origin_x $origin_y
  }
  for {set pass 0} {$pass < 15} {incr pass} {
    foreach inst $order {
      set target [connected_middle $inst]
      if {$target eq {}} {
        continue
      }
      dict incr used [dict get $bins $inst] [expr {-[cell_area $inst]}]
      set bin [nearest_free_bin {*}$target $inst $used $capacity $size $origin_x $origin_y $columns $rows]
      dict incr used $bin [cell_area $inst]
      dict set bins $inst $bin
      place_in_bin $inst $bin $size $origin_x $origin_y
    }
  }
  puts "patch: [llength $cells] new cells spread at a density of $density"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

proc place_in_bin {inst bin size origin_x origin_y} {
  lassign $bin column row
  $inst setLocation [expr {$origin_x + $column * $size + $size / 4}] [expr {$origin_y + $row * $size + $size / 4}]
}

proc nearest_free_bin {x y inst used capacity size origin_x origin_y columns rows} {
  set area [cell_area $inst]
  set home_column [expr {min($columns - 1, max(0, int(($x - $origin_x) / $size)))}]
  set home_row [expr {min($rows - 1, max(0, int(($y - $origin_y) / $size)))}]
  for {set reach 0} {$reach < 200} {incr reach} {
    for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
      set offset [expr {$reach - abs($column - $home_column)}]
      foreach row [lsort -unique [list [expr {$home_row - $offset}] [expr {$home_row + $offset}]]] {
        if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
          continue
        }
        set bin "$column $row"
        set bin_used [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0}]
        if {$bin_used + $area <= $capacity} {
          return $bin
        }
      }
    }
  }
  error "patch: no bin with room for [$inst getName]"
}

# Middle of the pins that a cell connects to, on nets of up to 30 pins
proc connected_middle {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# NEAREST NET OF A TREE
# A new load of a net that the flow buffered (reset, scan enable, the command registers) is
# taken from the buffer of that tree nearest to it, so the tree's own loads keep their delay.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

proc take_nearest_tree_nets {cells} {
  set moved 0
  set trees {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[string match "patch_*" [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {![dict exists $trees $net]} {
        set places {}
        foreach candidate [tree_nets $net] {
          lappend places $candidate [net_driver_place $candidate]
        }
        dict set trees $net $places
      }
      set best $net
      set best_distance inf
      foreach {candidate place} [dict get $trees $net] {
        lassign $place cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "patch: $moved pins moved to a nearer net of their tree"
}

# CLOCK LEAVES AND BRANCHES
# The tree's leaves near the register bank are mostly full, since the Liberty fanout limit of 8
# binds clock buffers too. A new register joins a leaf of the ungated core clock only where one
# with a free place lies within reach. The others are grouped by place, eight to a new leaf
# buffer within 50 um, and the new leaves eight to a new branch buffer within 150 um. A branch
# hangs on a net of the tree whose every path runs through two buffers to its flip-flops, as
# the new branch does, and copies their masters. Its buffer sits beside that net's driver and
# a net takes three new branches at most, so that the old loads keep their delay and the long
# wires are the new branches' own. Taps reach their flip-flops through different depths
# and delays, so a leaf or a net is taken only where its flip-flops' mean arrival lies within
# a tolerance of the mean arrival on the ten leaves nearest to it. The old leaves keep their
# sinks, so the tree is extended and not rebuilt.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Loads of a net, less the registers that the round adds
proc clock_loads {net registers} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $registers [$iterm getInst]]} {
      continue
    }
    lappend loads [$iterm getInst]
  }
  return $loads
}

# Nets of the ungated tree with their depth to the flip-flops: 0 for a net that drives
# flip-flops only, and one more than its child nets where those all have one depth and the net
# drives buffers only. Each leaf also gets its flip-flops' mean late arrival.
proc clock_tree_depths {root registers} {
  set depths {}
  set children {}
  set arrivals {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set buffers 0
    set others 0
    set flops {}
    foreach inst [clock_loads $net $registers] {
      if {[clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        lappend nets $output
        dict lappend children $net $output
        incr buffers
      } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        lappend flops [get_pins "[$inst getName]/CLK"]
      } else {
        incr others
      }
    }
    if {[llength $flops] > 0 && $buffers == 0 && $others == 0} {
      dict set depths $net 0
      dict set arrivals $net [list [group_arrival $flops] [llength $flops]]
    }
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    dict for {net below} $children {
      set found {}
      foreach child $below {
        lappend found [expr {[dict exists $depths $child] ? [dict get $depths $child] : "none"}]
      }
      set found [lsort -unique $found]
      if {[llength $found] == 1 && $found ne "none" && [llength $below] == [llength [clock_loads $net $registers]]} {
        dict set depths $net [expr {$found + 1}]
      }
    }
  }
  return [list $depths $children $arrivals]
}

# Mean late arrival at the clock pins of flip-flops
proc group_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# Mean arrival of the flip-flops on the leaves nearest to a place
proc local_arrival {leaf_arrivals x y count} {
  set distances {}
  dict for {net entry} $leaf_arrivals {
    lassign $entry arrival flops leaf_x leaf_y
    lappend distances [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $arrival $flops]
  }
  set sum 0.0
  set total 0
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$count - 1}]] {
    lassign $entry distance arrival flops
    set sum [expr {$sum + $arrival * $flops}]
    incr total $flops
  }
  return [expr {$sum / $total}]
}

# Groups of at most size places, each the westmost place left with its nearest neighbours
# within reach of it. A place is a list of a name, x and y, and a group is a list of names.
proc place_groups {places size reach} {
  set groups {}
  set left [lsort -integer -index 1 $places]
  while {[llength $left] > 0} {
    lassign [lindex $left 0] seed x y
    set distances {}
    foreach place $left {
      lassign $place name place_x place_y
      set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
      if {$distance <= $reach} {
        lappend distances [list $distance $name]
      }
    }
    set group {}
    foreach entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$size - 1}]] {
      lappend group [lindex $entry 1]
    }
    lappend groups $group
    set rest {}
    foreach place $left {
      if {[lindex $place 0] ni $group} {
        lappend rest $place
      }
    }
    set left $rest
  }
  return $groups
}

proc middle_of {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $places])}] [expr {round($sum_y / [llength $places])}]]
}

proc add_clock_buffer {master name net_name input_net place} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign $place x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# The nearest entry with a free place, within reach, whose arrival lies within a tolerance
# of the target. An entry is a list of free places, x, y and arrival.
proc nearest_free {entries x y reach target tolerance} {
  set best {}
  set best_distance $reach
  dict for {net entry} $entries {
    lassign $entry free net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$free > 0 && $distance <= $best_distance && abs($arrival - $target) <= $tolerance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc take_free {entries_name net} {
  upvar $entries_name entries
  dict set entries $net [lreplace [dict get $entries $net] 0 0 [expr {[lindex [dict get $entries $net] 0] - 1}]]
}

proc connect_clock_branches {registers clock_port reach fanout leaf_size branch_size tolerance} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock_port] getNet]
  set new {}
  foreach inst $registers {
    dict set new $inst 1
  }
  sta::worst_slack_cmd max
  lassign [clock_tree_depths $root $new] depths children arrivals
  set around 10

  # Leaves, and nets two levels up, with their arrivals and free places
  set leaf_arrivals {}
  dict for {net entry} $arrivals {
    dict set leaf_arrivals $net [list {*}$entry {*}[[clock_driver $net] getLocation]]
  }
  set leaves {}
  set branch_nets {}
  dict for {net depth} $depths {
    set free [expr {$fanout - [llength [clock_loads $net $new]]}]
    if {$free <= 0 || [clock_driver $net] eq {}} {
      continue
    }
    set place [[clock_driver $net] getLocation]
    if {$depth == 0} {
      dict set leaves $net [list $free {*}$place [lindex [dict get $arrivals $net] 0]]
    } elseif {$depth == 2} {
      set free [expr {min($free, 3)}]
      set sum 0.0
      set count 0
      foreach child [dict get $children $net] {
        foreach leaf [dict get $children $child] {
          lassign [dict get $arrivals $leaf] arrival flops
          set sum [expr {$sum + $arrival * $flops}]
          incr count $flops
        }
      }
      dict set branch_nets $net [list $free {*}$place [expr {$sum / $count}]]
    }
  }
  puts "patch: [dict size $leaves] leaves and [dict size $branch_nets] nets two levels up with free places"

  # Registers beside a free place
  set joined 0
  set grouped {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set target [local_arrival $leaf_arrivals $x $y $around]
    set leaf [nearest_free $leaves $x $y [expr {$reach * $unit}] $target $tolerance]
    if {$leaf eq {}} {
      lappend grouped [list [$inst getName] $x $y]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    take_free leaves $leaf
    incr joined
  }

  # New leaves, grouped under new branches
  set leaf_places {}
  set leaf_registers {}
  set leaf_count 0
  foreach group [place_groups $grouped $leaf_size [expr {50 * $unit}]] {
    set places {}
    foreach name $group {
      lappend places [[$block findInst $name] getLocation]
    }
    lappend leaf_places [list $leaf_count {*}[middle_of $places]]
    dict set leaf_registers $leaf_count $group
    incr leaf_count
  }
  set branch_count 0
  foreach branch [place_groups $leaf_places $branch_size [expr {150 * $unit}]] {
    set places {}
    foreach leaf $branch {
      lappend places [lrange [lindex $leaf_places $leaf] 1 2]
    }
    set place [middle_of $places]
    set target [local_arrival $leaf_arrivals {*}$place $around]
    set parent [nearest_free $branch_nets {*}$place inf $target $tolerance]
    if {$parent eq {}} {
      error "patch: no net two levels above the flip-flops has a free place and an arrival near $target ns"
    }
    take_free branch_nets $parent

    # Masters of the neighbours: a buffer on that net and a leaf buffer below it
    set sibling_net [lindex [dict get $children $parent] 0]
    set branch_master [[clock_driver $sibling_net] getMaster]
    set leaf_master [[clock_driver [lindex [dict get $children $sibling_net] 0]] getMaster]
    lassign [[clock_driver $parent] getLocation] parent_x parent_y
    set branch_net [add_clock_buffer $branch_master clkbuf_release11_branch_$branch_count \
      clknet_release11_branch_$branch_count $parent [list $parent_x $parent_y]]
    puts [format "patch: branch %d of %d leaves on %s, %.0f um from its driver, arrival %.3f ns for %.3f ns" \
      $branch_count [llength $branch] [$parent getName] \
      [expr {(abs($parent_x - [lindex $place 0]) + abs($parent_y - [lindex $place 1])) / double($unit)}] \
      [lindex [dict get $branch_nets $parent] 3] $target]
    foreach leaf $branch {
      set leaf_net [add_clock_buffer $leaf_master clkbuf_release11_leaf_$leaf \
        clknet_release11_leaf_$leaf $branch_net [lrange [lindex $leaf_places $leaf] 1 2]]
      foreach name [dict get $leaf_registers $leaf] {
        set clock_pin [[$block findInst $name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
      }
    }
    incr branch_count
  }
  puts "patch: $joined registers on leaves with free places, [llength $grouped] on $leaf_count new leaves under $branch_count new branches"
}

# SCAN
# The new scan flip-flops join the core chain at its flip-flop nearest to them, in a
# nearest-neighbour order, between that flip-flop and the one after it.
proc join_scan_chain {registers enable_port clock_port} {
  set block [ord::get_db_block]
  set middle_x 0.0
  set middle_y 0.0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set middle_x [expr {$middle_x + $x / [llength $registers]}]
    set middle_y [expr {$middle_y + $y / [llength $registers]}]
  }

  # The chain flip-flop nearest to the new ones, on the core clock, and the pin after it
  set best {}
  set best_distance inf
  foreach inst [$block getInsts] {
    if {[lsearch -exact $registers $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock_port} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set next_pin [scan_next_pin $best]
  puts "patch: new flip-flops join the chain after [$best getName], before [scan_pin_name $next_pin]"

  # Nearest-neighbour order from that flip-flop
  set order {}
  set left $registers
  lassign [$best getLocation] x y
  while {[llength $left] > 0} {
    set nearest_index 0
    set nearest_distance inf
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_index $index
        set nearest_distance $distance
      }
      incr index
    }
    set inst [lindex $left $nearest_index]
    lappend order $inst
    set left [lreplace $left $nearest_index $nearest_index]
    lassign [$inst getLocation] x y
  }

  # Splice: the old scan data net feeds the first new flip-flop, the last one feeds the old next pin
  set scan_net [$next_pin getNet]
  set enable [[$block findBTerm $enable_port] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $scan_net
    [$inst findITerm SCE] connect $enable
    set scan_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $scan_net
    }
  }
  $next_pin disconnect
  $next_pin connect $scan_net
  return $order
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input {}
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [[$driver findITerm $pin] getNet]
        break
      }
    }
    if {$input eq {} || $input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

# The scan data pin that follows a flip-flop in its chain, through buffers and delay cells
proc scan_next_pin {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
    set follow {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master])} {
        set follow [[[$iterm getInst] findITerm X] getNet]
        break
      }
    }
    if {$follow eq {}} {
      break
    }
    set net $follow
  }
  error "patch: no scan data pin after [$inst getName]"
}

proc scan_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# FILL, VIEWS AND TIMING OF A FUNCTIONAL ROUND
# As finish_round, with the changes recorded against the release 1.0 database and no bound,
# since the round adds the logic of the new registers.
proc finish_functional_round {name start_cells} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supplies
  check_grid
  check_macros

  save_stage $name
  write_def $::env(BLOCK_BUILD)/$name.def
  write_verilog $::env(BLOCK_BUILD)/$name.v

  extract_corners $name
  read_corners $name
  report_corners $name

  set counts [count_changes $start_cells [cell_record]]
  set handle [open $::env(BLOCK_BUILD)/${name}_changes.rpt w]
  dict for {key value} $counts {
    puts $handle [format "release10_cells_%s %d" $key $value]
  }
  puts $handle [format "placed_cells %d" [dict size $start_cells]]
  close $handle
  puts [exec cat $::env(BLOCK_BUILD)/${name}_changes.rpt]
}

# REPAIR OF THE NEW CELLS
# On placement estimates, since the global router leaves the nets that still have wires out of
# its routes (RSZ-0074 on them) and the extracted parasitics do not cover the new nets. Every
# net of the start whose pins did not change is held with dont_touch, and so is every cell of
# the start that has no pin on a changed net, so that only the round's own logic and the nets
# that it joined are sized and buffered, with the margins of the flow's global route stage.
proc repair_new_cells {name nets_before cells_before} {
  set block [ord::get_db_block]
  set held_cells {}
  set held_nets {}
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[dict exists $nets_before [$net getName]] && [dict get $nets_before [$net getName]] eq [net_pins $net]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    } else {
      dict set changed_nets $net 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      continue
    }
    set on_changed_net 0
    foreach iterm [$inst getITerms] {
      if {[dict exists $changed_nets [$iterm getNet]]} {
        set on_changed_net 1
        break
      }
    }
    if {!$on_changed_net} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  puts "eco: [llength $held_cells] cells and [llength $held_nets] nets of the start held in repair"
  estimate_parasitics -placement
  report_corners ${name}_placed
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_pin_swap -setup_margin 0.3
  repair_timing -hold -hold_margin 0.03
  report_corners ${name}_repaired
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# ROUTING OF A FUNCTIONAL ROUND
# The new cells are repaired first and legalized with the cells of the start locked. Only the
# nets whose pins changed lose their wires, incremental global routing routes those, and the
# detailed router keeps every wire that it finds and routes the rest. (A full global route
# instead gave every net new guides, and the detailed router then took up every net again, with
# 66,000 violations after its first pass.)
proc route_functional {name nets_before cells_before} {
  repair_new_cells $name $nets_before $cells_before
  place_changed $cells_before

  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  puts "eco: $count nets to route again"
  set start [clock seconds]
  global_route -end_incremental
  puts "eco: incremental global route in [expr {[clock seconds] - $start}] s"
  destroy_empty_nets
  save_stage ${name}_groute

  set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/${name}_drc.rpt]
  detailed_route {*}$route_args
  repair_antennas_locked $route_args $cells_before
  check_antennas -report_file $::env(BLOCK_BUILD)/${name}_antennas.rpt
}

# ANTENNAS WITH THE START HELD
# Up to four rounds, since a rerouted long net can break the rule again after its diode
# (run r11-f ended with one net at a ratio of 469 after a single round). The antenna repair
# legalizes its diodes with the detailed placer, and a diode that joined a
# bank fence made it move a clock buffer of the start by a row, which the frozen clock tree
# forbids. Every cell of the start that kept its master and place is locked meanwhile.
proc repair_antennas_locked {route_args before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] eq [dict get $before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_routed_antennas 4 $route_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING OF A TIMING ROUND
# As route_changed, with the start held during the antenna repair.
proc route_changed_locked {name nets_before cells_before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  puts "eco: $count nets to route again"
  global_route -end_incremental

  set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/${name}_drc.rpt]
  detailed_route {*}$route_args
  repair_antennas_locked $route_args $cells_before
  check_antennas -report_file $::env(BLOCK_BUILD)/${name}_antennas.rpt
}

# SLOW NETS
# A net of the round whose extracted slew passes the bar gets a buffer beside its driver.
# repair_design finds such a net but computes its repair on wire load models, where the net
# has extracted parasitics (EST-0027), and left a nand4_1 driving 350 um to the read data
# register at 3.2 ns in run r11-f.
proc buffer_slow_nets {start_cells bar master prefix} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        set new 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {!$new || $driver eq {}} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $bar} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[clock_buffer $driver_inst]} {
      puts "eco: [$net getName] at $worst ns is driven by a buffer and left to sizing"
      continue
    }
    lassign [$driver_inst getLocation] x y
    set name ${prefix}_$count
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $master \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s at %.3f ns buffered by %s" [$net getName] $worst $name]
    incr count
  }
  puts "eco: $count slow nets buffered"
}
