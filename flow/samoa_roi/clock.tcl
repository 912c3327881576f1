# CLOCK TREES
# core_clk enters at the south center and reaches every bank, table and flop of the strip
# through a trunk of our own: a one-dimensional H-tree along a line of the channel that no
# macro crosses, which ends in a few taps for each column of about 300 um. The tree builder
# then grows a subtree under each tap and under each clock gate, and the taps that come out
# early are delayed until their mean arrival meets the latest one. The stock tree, one
# H-tree over the whole strip, routed its branches round the pointer tables and left its
# gated branches about 0.2 ns ahead of the rest.
# reg_clk enters at the east end and stays there.
#
# The Liberty fanout limit of 8 binds clock buffers too, so a leaf cluster holds at most 8
# sinks. Subtree branch points are left where the builder puts them and legalized
# afterwards, because moved off the macros by the builder they left leaf wires of over 1 mm.
# Non-default rules stay off, because repair_timing stops on the tree's rules (ODB-0445),
# and so do dummy loads, whose inverter the builder cannot find in the layout views (CTS-0118).
# Sign-off holds every clock pin to 150 ps of slew at the typical corner, about 250 ps at the
# slow corner where the builder sizes its buffers and wires.
configure_cts_characterization -max_slew 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_distance [expr {400 * $dbu}]
set column_width [expr {300 * $dbu}]
set macro_clearance [expr {5 * $dbu}]

# MACRO OUTLINES
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point on a macro goes to the nearest point beside it.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list \
      [list [expr {$x - $x0}] [expr {$x0 - $::macro_clearance}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $::macro_clearance}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $::macro_clearance}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $::macro_clearance}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set x [expr {max([$::core xMin], min([$::core xMax], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax], $y))}]
  return [list $x $y]
}

# TREE BUFFERS
set buffer_count 0
proc add_buffer {master input_net x y} {
  set name core_clk_tree_[incr ::buffer_count]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# A buffered wire from a net's driver along a path of points to a buffer at the last point,
# with repeaters at most repeater_distance apart. Its output net is returned.
proc add_branch {net path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 ne ""} {
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set segments [expr {max(1, int(ceil($length / $::repeater_distance)))}]
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set along [expr {$length * $segment / $segments}]
    set points [lassign $path x y]
    while {[llength $points]} {
      set points [lassign $points x1 y1]
      set step [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$along <= $step} {
        set x [expr {$x + ($x1 - $x) * $along / max($step, 1)}]
        set y [expr {$y + ($y1 - $y) * $along / max($step, 1)}]
        break
      }
      set along [expr {$along - $step}]
      set x $x1
      set y $y1
    }
    set net [add_buffer $::trunk_master $net $x $y]
  }
  return $net
}

proc macro_between {x low high} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $high > $y0 && $low < $y1} {
      return 1
    }
  }
  return 0
}

# A path from the trunk line to a tap leaves the line where its upright leg crosses no macro.
proc tap_path {x y tap_x tap_y} {
  set candidates [list $tap_x]
  foreach box $::macro_boxes {
    lappend candidates [expr {[lindex $box 0] - $::macro_clearance}] [expr {[lindex $box 2] + $::macro_clearance}]
  }
  set low [expr {min($y, $tap_y)}]
  set high [expr {max($y, $tap_y)}]
  set choices {}
  foreach candidate $candidates {
    lappend choices [list [expr {abs($candidate - $tap_x)}] $candidate]
  }
  set best $tap_x
  foreach choice [lsort -real -index 0 $choices] {
    set candidate [lindex $choice 1]
    if {![macro_between $candidate $low $high]} {
      set best $candidate
      break
    }
  }
  return [list $x $y $best $y $best $tap_y $tap_x $tap_y]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CORE_CLK SINKS
# A clock gate whose registers spread over more than a column gets its own feed from the
# trunk's first node, since its subtree alone is about as deep as the trunk. Smaller gates
# count as sinks of their tap.
set clock_port [lindex [get_property [get_clocks core_clk] sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set registers {}
set sta_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter is_clock] {
  dict set registers [sta::sta_to_db_pin $pin] 1
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
set sinks {}
set gates {}
set gated_nets {}
set gated_sinks {}
set groups {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  if {[dict exists $registers $iterm] || [[$inst getMaster] isBlock]} {
    lappend sinks $iterm
    continue
  }
  set gated {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set gated [$output getNet]
    }
  }
  if {$gated eq ""} {
    error "clock: $name on core_clk is neither a register, a macro nor a clock gate"
  }
  lappend gated_nets [$gated getName]
  set xs {}
  set gated_pins {}
  foreach load [$gated getITerms] {
    if {$load ne [$iterm getInst] && ![$load isOutputSignal]} {
      lappend xs [lindex [pin_location $load] 0]
      lappend gated_pins [dict get $sta_pins $load]
    }
  }
  dict set gated_sinks $iterm $gated_pins
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $column_width} {
    lappend gates $iterm
  } else {
    lappend sinks $iterm
  }
}

# TRUNK LINE AND COLUMNS
# The trunk runs along the middle of the widest band of the core that no macro crosses, so
# that its wires need no detour.
set edges [list [$core yMin] [$core yMax]]
foreach box $macro_boxes {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set widest 0
foreach bottom [lsort -integer -unique $edges] {
  set top [$core yMax]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $bottom && $y0 < $top} {
      set top $y0
    }
    if {$y0 <= $bottom && $y1 > $bottom} {
      set top $bottom
    }
  }
  if {$top - $bottom > $widest} {
    set widest [expr {$top - $bottom}]
    set trunk_y [expr {($bottom + $top) / 2}]
  }
}

set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set levels [expr {max(1, round(log(double($right - $left) / $column_width) / log(2)))}]
set columns [expr {1 << $levels}]
set column_width [expr {double($right - $left) / $columns}]
set root_x [expr {($left + $right) / 2}]
puts [format "clock: trunk at y %.1f um, %d columns of %.1f um and a center column" \
  [expr {double($trunk_y) / $dbu}] $columns [expr {$column_width / $dbu}]]

# SINKS TO TAPS
# Each column has a tap on either side of the trunk line, and one beyond any macro that
# stands between the line and its registers. Each macro gets a tap of its own, because the
# tree builder drives macros from the root of a subtree, ahead of its registers.
# The trunk's first split lies in the middle of the strip, where the writer, gather, filter
# and packer talk to each other, so the registers within half a column of it form a center
# column of their own, fed from the center node. Otherwise the two halves of that logic
# would share nothing below the center node and pay derate on the whole unshared latency.
set tap_sinks {}
foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
  if {abs($x - $root_x) < $column_width / 2} {
    set column center
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set side [[$iterm getInst] getName]
  } elseif {[macro_between $x [expr {min($y, $trunk_y)}] [expr {max($y, $trunk_y)}]]} {
    set side [expr {$y >= $trunk_y ? "north_beyond" : "south_beyond"}]
  } else {
    set side [expr {$y >= $trunk_y ? "north" : "south"}]
  }
  dict lappend tap_sinks [list $column $side] $iterm
}

# TRUNK
lassign [pin_location [lindex [$clock_net getBTerms] 0]] port_x port_y
set root_net [add_buffer $trunk_master $clock_net $port_x [expr {$port_y + 10 * $dbu}]]
set center_net [add_branch $root_net [list $port_x $port_y $port_x $trunk_y $root_x $trunk_y]]

# Each node at the center of a group of columns feeds the centers of its two halves over
# equal wires, down to one column, whose node feeds the column's taps.
# The center column's node sits at the center node, behind as many trunk buffers as a
# column node has, so that it needs few delay cells.
set tap_nets {}
set center_column_net $center_net
for {set level 0} {$level < $levels} {incr level} {
  set center_column_net [add_branch $center_column_net [list $root_x $trunk_y $root_x $trunk_y]]
}
set nodes [list [list $center_net 0 $columns] [list $center_column_net center center]]
while {[llength $nodes]} {
  set nodes [lassign $nodes node]
  lassign $node net first last
  if {$first eq "center"} {
    set x $root_x
  } else {
    set x [expr {$left + ($first + $last) / 2.0 * $column_width}]
  }
  if {$first ne "center" && $last - $first > 1} {
    set middle [expr {($first + $last) / 2}]
    foreach {low high} [list $first $middle $middle $last] {
      set child_x [expr {$left + ($low + $high) / 2.0 * $column_width}]
      lappend nodes [list [add_branch $net [list $x $trunk_y $child_x $trunk_y]] $low $high]
    }
    continue
  }
  foreach key [dict keys $tap_sinks [list $first *]] {
    set members [dict get $tap_sinks $key]
    set tap_x 0.0
    set tap_y 0.0
    foreach iterm $members {
      lassign [pin_location $iterm] sink_x sink_y
      set tap_x [expr {$tap_x + double($sink_x) / [llength $members]}]
      set tap_y [expr {$tap_y + double($sink_y) / [llength $members]}]
    }
    lassign [clear_of_macros $tap_x $tap_y] tap_x tap_y
    set tap_net [add_branch $net [tap_path $x $trunk_y $tap_x $tap_y]]
    set pins {}
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap_net
      if {[dict exists $gated_sinks $iterm]} {
        lappend pins {*}[dict get $gated_sinks $iterm]
      } else {
        lappend pins [dict get $sta_pins $iterm]
      }
    }
    lappend tap_nets [$tap_net getName]
    lappend groups [list [$tap_net getName] $pins]
  }
}

# Wide clock gates
foreach iterm $gates {
  lassign [clear_of_macros {*}[pin_location $iterm]] x y
  set feed [add_branch $center_net [tap_path $root_x $trunk_y $x $y]]
  $iterm disconnect
  $iterm connect $feed
  lappend groups [list [$feed getName] [dict get $gated_sinks $iterm]]
}

# SUBTREES
set clock_nets [concat $tap_nets $gated_nets [lmap iterm $gates {[$iterm getNet] getName}]]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "core_clk"} {
    foreach source [get_property $clock sources] {
      lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
}
clock_tree_synthesis \
  -clk_nets [join $clock_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -distance_between_buffers 200 \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# FANOUT
# In a tap's small region the builder's upper branch levels are shorter than the buffer
# distance and get no buffers, so a subtree root can drive 16 or 32 buffers. The loads of a
# clock net over the fanout limit are split by position among new buffers.
proc split_fanout {limit} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list {*}[pin_location $iterm] $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set parts [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $parts))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set output [add_buffer $master $net $x $y]
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
      }
      incr split
    }
  }
  return $split
}

while {[set added [split_fanout 8]]} {
  puts "clock: $added buffers split nets over the fanout limit"
}

# BALANCE
# Every group (a tap, or a wide gate's feed) is timed by the mean late arrival at its
# registers. An early group gets delay buffers ahead of its tap or gate, one for each whole
# 0.1 ns that it lies ahead of its target, until every group lies within 0.1 ns of it. The
# registers' target is the latest group.
# An SRAM's read is the longest path of its bank or table, while its inputs have time to
# spare, so each SRAM tap is scheduled on its own. Its target splits the difference between
# its worst input and worst output setup slack, moved no later than the registers' target,
# no more than 1 ns ahead of it, and no later than the input hold slack allows.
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

proc worst_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc macro_target {pins latest} {
  set macro [[lindex $pins 0] instance]
  set clock_arrival [group_arrival $pins]
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set input_setup [worst_pin_slack $inputs slack_max]
  set input_hold [worst_pin_slack $inputs slack_min]
  set output_setup [worst_pin_slack $outputs slack_max]
  set shift [expr {($output_setup - $input_setup) / 2}]
  if {$shift > 0} {
    set shift [expr {min($shift, $input_hold - 0.05)}]
  }
  set target [expr {max($latest - 1.0, min($latest, $clock_arrival + $shift))}]
  puts [format "clock: %s inputs %.3f setup %.3f hold, outputs %.3f setup, clock %.3f to %.3f ns" \
    [get_full_name $macro] $input_setup $input_hold $output_setup $clock_arrival $target]
  return $target
}

proc balance_groups {parasitics rounds} {
  set step 0.1
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    sta::worst_slack_cmd max
    set arrivals {}
    set macros {}
    foreach group $::groups {
      lassign $group net pins
      dict set arrivals $net [group_arrival $pins]
      if {[[[sta::sta_to_db_inst [[lindex $pins 0] instance]] getMaster] isBlock]} {
        dict set macros $net $pins
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values [dict remove $arrivals {*}[dict keys $macros]]]]
    set delays {}
    dict for {net arrival} $arrivals {
      set target $latest
      if {[dict exists $macros $net]} {
        set target [macro_target [dict get $macros $net] $latest]
      }
      dict set delays $net [expr {int(($target - $arrival) / $step)}]
    }
    set behind [tcl::mathfunc::max {*}[dict values $delays]]
    puts [format "clock: balance on %s, round %d, group means %.3f to %.3f ns, %d steps behind" \
      [string trimleft $parasitics -] $round [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $behind]
    if {$behind < 1} {
      return
    }
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }
    dict for {net count} $delays {
      set driver [[[$::block findNet $net] getFirstOutput] getInst]
      lassign [pin_location [$driver findITerm A]] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$driver getName]/A] \
          -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
          -buffer_name core_clk_delay_[incr ::delay_count]
      }
    }
    if {$parasitics eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
  }
}

set_propagated_clock [get_clocks core_clk]
set delay_count 0
balance_groups -placement 6

# Long branches read faster on their global route than in the placement estimate, most of
# all the gated subtrees that span 2 mm, so the groups are evened out once more on a global
# route. The groute stage routes again from scratch.
detailed_placement
global_route -congestion_iterations 50 -allow_congestion
balance_groups -global_routing 3
puts "clock: $delay_count delay buffers"
