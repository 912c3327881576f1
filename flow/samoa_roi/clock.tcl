# CLOCK TREES
# core_clk enters at the south center and reaches every bank, table and flop of the strip
# through a trunk of our own: a one-dimensional H-tree along a line of the channel that no
# macro crosses, which ends in a few taps for each column of about 300 um. The tree builder
# then grows a subtree under each tap and under each clock gate, its buffers are sized to the
# slew limit, and the leaves that come out early are delayed until they meet their target.
# The stock tree, one H-tree over the whole strip, routed its branches round the pointer
# tables and left its gated branches about 0.2 ns ahead of the rest.
# reg_clk enters at the east end and stays there.
#
# The Liberty fanout limit of 8 binds clock buffers too, so a leaf cluster holds at most 8
# sinks. Subtree branch points are left where the builder puts them and legalized
# afterwards, because moved off the macros by the builder they left leaf wires of over 1 mm.
# Non-default rules stay off, because repair_timing stops on the tree's rules (ODB-0445),
# and so do dummy loads, whose inverter the builder cannot find in the layout views (CTS-0118).
# Sign-off holds every clock pin to 150 ps of slew at the typical corner, about 0.23 ns at the
# slow corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_distance [expr {450 * $dbu}]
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
# trunk, since its subtree alone is deeper than a tap's. Smaller gates hang on a gate tap of
# their column.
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
set gate_spans {}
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
  set ys {}
  set gated_pins {}
  foreach load [$gated getITerms] {
    if {$load ne [$iterm getInst] && ![$load isOutputSignal]} {
      lassign [pin_location $load] x y
      lappend xs $x
      lappend ys $y
      lappend gated_pins [dict get $sta_pins $load]
    }
  }
  dict set gated_sinks $iterm $gated_pins

  # The tree builder moves every gate to the center of its registers. It is moved there first,
  # so that its feed or tap ends at the gate. Left where placement put it, the builder moved
  # each wide gate 0.4 to 1 mm from the end of its feed, with 0.4 ns of slew at its clock pin.
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $column_width} {
    lappend gates $iterm
    dict set gate_spans $iterm [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  } else {
    lappend sinks $iterm
  }
}

puts "clock: [dict size $gated_sinks] clock gates, [llength $gates] of them wide"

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
# column of their own. Otherwise the two halves of that logic would share nothing below the
# center node and pay derate on the whole unshared latency.
# The small gates of each column and side share a tap of their own. Their registers, a gate
# and a subtree behind the tap, are balanced as a group of their own and do not trail the
# plain registers of the column.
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
  if {[dict exists $gated_sinks $iterm]} {
    append side _gates
  }
  dict lappend tap_sinks [list $column $side] $iterm
}

# TRUNK
lassign [pin_location [lindex [$clock_net getBTerms] 0]] port_x port_y
set root_net [add_buffer $trunk_master $clock_net $port_x [expr {$port_y + 10 * $dbu}]]
set center_net [add_branch $root_net [list $port_x $port_y $port_x $trunk_y $root_x $trunk_y]]

# Each node at the center of a group of columns feeds the centers of its two halves over
# equal wires, down to one column, whose node feeds the column's taps.
# The center column's node hangs half a column from the node of the first column east of the
# center, so it arrives with the column nodes. Fed from the center node behind a stack of four
# trunk buffers, it came 1.3 ns early and took 26 delay buffers, which scale from the slow to
# the fast corner as cells do and not as the trunk's wires do, so the center column was still
# 0.13 ns early at the fast corner.
set tap_nets {}
set trunk_nodes {}
set nodes [list [list $center_net 0 $columns $center_net]]
while {[llength $nodes]} {
  set nodes [lassign $nodes node]
  lassign $node net first last parent
  if {$first eq "center"} {
    set x $root_x
  } else {
    set x [expr {$left + ($first + $last) / 2.0 * $column_width}]
    lappend trunk_nodes [list $first $last $net $parent]
  }
  if {$first ne "center" && $last - $first > 1} {
    set middle [expr {($first + $last) / 2}]
    foreach {low high} [list $first $middle $middle $last] {
      set child_x [expr {$left + ($low + $high) / 2.0 * $column_width}]
      lappend nodes [list [add_branch $net [list $x $trunk_y $child_x $trunk_y]] $low $high $net]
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
  if {$first eq $columns / 2} {
    lappend nodes [list [add_branch $net [list $x $trunk_y $root_x $trunk_y]] center center $net]
  }
}

# Wide clock gates
# A wide gate's subtree spans several columns and is deeper than a tap's, so its feed leaves
# the trunk one level above the smallest node whose columns hold all its registers. A gate
# across the middle of the strip is fed from the center node. The feeds of a node leave it
# through hubs of at most 8 feeds each, which keeps every node within the fanout limit.
proc node_x {net} {
  return [lindex [pin_location [$net getFirstOutput]] 0]
}

set hubs {}
foreach iterm $gates {
  lassign [dict get $gate_spans $iterm] low high
  set feed_net $center_net
  set covered $columns
  foreach node $trunk_nodes {
    lassign $node first last net parent
    if {$left + $first * $column_width <= $low && $high <= $left + $last * $column_width \
        && $last - $first < $covered} {
      set covered [expr {$last - $first}]
      set feed_net $parent
    }
  }
  set node [$feed_net getName]
  if {![dict exists $hubs $node] || [llength [[lindex [dict get $hubs $node] end] getITerms]] > 8} {
    set node_x [node_x $feed_net]
    dict lappend hubs $node [add_branch $feed_net [list $node_x $trunk_y $node_x $trunk_y]]
  }
  set hub [lindex [dict get $hubs $node] end]
  lassign [clear_of_macros {*}[pin_location $iterm]] x y
  set feed [add_branch $hub [tap_path [node_x $feed_net] $trunk_y $x $y]]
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
# The gates stand where they were put above. The builder would move a gate that a feed ends at,
# and split one whose registers lie in separate clusters into clones on the same feed, so the
# gates are held in place while it runs.
foreach iterm [dict keys $gated_sinks] {
  [$iterm getInst] setPlacementStatus FIRM
}
clock_tree_synthesis \
  -clk_nets [join $clock_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -root_buf sg13g2_buf_4 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -distance_between_buffers 200 \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

foreach iterm [dict keys $gated_sinks] {
  [$iterm getInst] setPlacementStatus PLACED
}

# SUBTREE ROOTS AND LEVELS
# The builder starts every subtree with a root buffer of its own a few microns from the tap
# buffer that drives it. The root is taken out and the tap buffer drives its loads, which
# saves a stage of latency under every tap.
# A branch level that fans out by less than the fanout limit allows is a stage of latency
# with no gain: where every load of a tree buffer is a branch buffer and all of their loads
# together are no more than 8, the branch buffers are taken out and the tree buffer drives
# their loads. A level is taken out whole or not at all, so the subtree stays balanced, and
# only where the loads lie within 400 um of half perimeter, which a buf_16 drives within the
# slew limit. Wider, a gated subtree's root reached 0.23 ns of slew at its loads.
proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

proc remove_buffers_below {net insts} {
  foreach inst $insts {
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [loads $output] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $insts]
}

proc tree_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && ([string match core_clk_tree_* [[$driver getInst] getName]] \
    || [string match clkbuf_* [[$driver getInst] getName]])}]
}

set removed 0
foreach name $tap_nets {
  set net [$block findNet $name]
  set roots [lmap iterm [loads $net] {$iterm getInst}]
  if {[llength $roots] == 1 && [string match clkbuf_* [[lindex $roots 0] getName]]} {
    incr removed [remove_buffers_below $net $roots]
  }
}
puts "clock: $removed subtree roots taken out"

set collapse_span [expr {400 * $dbu}]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [tree_driven $net]} {
      lappend names [$net getName]
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set branches [lmap iterm [loads $net] {$iterm getInst}]
    set below [expr {[llength $branches] ? 0 : 9}]
    set xs [list [lindex [pin_location [$net getFirstOutput]] 0]]
    set ys [list [lindex [pin_location [$net getFirstOutput]] 1]]
    foreach inst $branches {
      if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        set below 9
        break
      }
      foreach iterm [loads [[$inst getFirstOutput] getNet]] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
        incr below
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$below <= 8 && $span <= $collapse_span} {
      incr removed [remove_buffers_below $net $branches]
      set changed 1
    }
  }
}
puts "clock: $removed branch buffers taken out"

# The builder hangs a few registers straight on a branch buffer beside its leaf buffers, a
# stage ahead of the rest of their subtree. Each joins the nearest of those leaves that has
# room, or else a leaf buffer of its own.
proc drives_registers {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [loads [$output getNet]] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match *gcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

set moved 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![tree_driven $net]} {
    continue
  }
  set registers {}
  set siblings {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match *gcp* [$master getName]]} {
      lappend registers $iterm
    } elseif {[drives_registers $inst]} {
      lappend siblings [[$inst getFirstOutput] getNet]
    } elseif {![$master isBlock]} {
      lappend siblings {}
    }
  }
  if {![llength $registers] || ![llength $siblings]} {
    continue
  }
  set siblings [lsearch -all -inline -not -exact $siblings {}]
  set left_over {}
  foreach iterm $registers {
    lassign [pin_location $iterm] x y
    set best ""
    foreach leaf $siblings {
      if {[llength [loads $leaf]] >= 8} {
        continue
      }
      lassign [pin_location [$leaf getFirstOutput]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    if {$best eq ""} {
      lappend left_over [list $x $y $iterm]
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved
  }
  if {[llength $left_over]} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $left_over {lindex $load 0}]] / [llength $left_over]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $left_over {lindex $load 1}]] / [llength $left_over]}]
    set output [add_buffer [[ord::get_db] findMaster sg13g2_buf_2] $net $x $y]
    foreach load $left_over {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $output
    }
    incr leaves
  }
}
puts "clock: $moved registers moved from branch buffers to leaves, $leaves new leaf buffers"

# FANOUT
# In a tap's small region the builder's upper branch levels are shorter than the buffer
# distance and get no buffers, so a subtree's top can drive 16 or 32 buffers. The loads of a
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

# The buffers above a net, nearest first. A gate is passed through, as delay goes ahead of
# buffers only.
proc tree_path {net} {
  set path {}
  set driver [[$::block findNet $net] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    } else {
      lappend path $inst
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return $path
}

# BUFFER SIZES
# The builder characterizes its wire segments with the buffer of its list that has the largest
# capacitance limit, at that buffer's Liberty slew limit of 2.5 ns, and infers its leaf buffer
# for a wire across the whole core. With buf_8 in its list, nearly all of its 1,900 buffers were
# buf_8. It now gets buf_2 and buf_4 only, and every tree buffer is then sized here until the
# slew at each of its loads is at most 0.18 ns at the slow corner, which leaves a fifth of
# sign-off's limit for the routed wires. Tap buffers and leaves start from buf_2, branches from
# the builder's size.
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_limit 0.18

proc tree_buffers {} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::shared_trunk [$inst getName]]} {
      continue
    }
    if {[string match core_clk_tree_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The tree buffers whose loads see too much slew, each with the next size up. All slews are
# read before any cell changes, and a changed cell needs a fresh estimate before a buffer can
# be inserted (EST-0104).
proc slow_tree_buffers {} {
  set upsize {}
  foreach inst [tree_buffers] {
    set size [lsearch $::clock_buffer_sizes [[$inst getMaster] getName]]
    if {$size + 1 < [llength $::clock_buffer_sizes] && [load_slew $inst] > $::clock_slew_limit} {
      lappend upsize $inst [lindex $::clock_buffer_sizes $size+1]
    }
  }
  return $upsize
}

proc resize {insts} {
  foreach {inst master} $insts {
    replace_cell [get_cells [$inst getName]] $master
  }
  return [expr {[llength $insts] / 2}]
}

# The trunk buffers above more than one group stay buf_16. Every sink's latency runs through
# about ten of them, and one size down adds about 0.05 ns to each. Their spacing is stretched
# instead to 450 um, the longest that keeps the slew limit, which saves a stage on the longest
# branches.
set shared_trunk {}
foreach group $groups {
  foreach inst [tree_path [lindex $group 0]] {
    if {[string match core_clk_tree_* [$inst getName]]} {
      dict lappend shared_trunk [$inst getName] [lindex $group 0]
    }
  }
}
set shared_trunk [dict filter $shared_trunk script {name nets} {expr {[llength $nets] > 1}}]

foreach inst [tree_buffers] {
  if {[drives_registers $inst] || [string match core_clk_tree_* [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] [lindex $clock_buffer_sizes 0]
  }
}

# The builder's subtrees are balanced for buffers of one size. Slew alone gave buf_8 and buf_4
# side by side on one level of a gated subtree, 0.11 ns apart, so every branch level of a
# group takes the largest size that any of its buffers needs. Leaves keep their own size,
# since there the larger load is what calls for the larger buffer. Delay cells count as no
# level and keep their size.
proc level_sizes {} {
  set changes {}
  foreach group $::groups {
    set front [lmap iterm [loads [$::block findNet [lindex $group 0]]] {$iterm getInst}]
    while {[llength $front]} {
      set branches {}
      set next {}
      while {[llength $front]} {
        set front [lassign $front inst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
          continue
        }
        set below [lmap iterm [loads [[$inst getFirstOutput] getNet]] {$iterm getInst}]
        if {[string match core_clk_delay_* [$inst getName]]} {
          lappend front {*}$below
          continue
        }
        lappend next {*}$below
        set size [lsearch $::clock_buffer_sizes [$master getName]]
        if {$size >= 0 && ![drives_registers $inst] && ![dict exists $::shared_trunk [$inst getName]]} {
          lappend branches $inst $size
        }
      }
      if {[llength $branches]} {
        set largest [tcl::mathfunc::max {*}[dict values $branches]]
        dict for {inst size} $branches {
          if {$size < $largest} {
            lappend changes $inst [lindex $::clock_buffer_sizes $largest]
          }
        }
      }
      set front $next
    }
  }
  return $changes
}

# WIDE LEAVES
# A gate with few registers spread along the strip can get a leaf whose loads lie over 1 mm
# apart, which even a buf_16 drives at 0.17 ns of slew at the typical corner. Such a leaf's
# registers are split at the widest gap between them, and the side away from the buffer gets a
# sibling buffer on the same feed, so that no stage is added. The sibling starts at buf_2 and
# is sized with the rest, because a buf_16 for every split cost 2,300 um2.
proc split_leaf {inst} {
  set input [[$inst findITerm A] getNet]
  if {[llength [loads $input]] >= 8} {
    return 0
  }
  set output [[$inst getFirstOutput] getNet]
  set registers [lsort -integer -index 0 [lmap iterm [loads $output] {list {*}[pin_location $iterm] $iterm}]]
  if {[llength $registers] < 2} {
    return 0
  }
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $registers]} {incr index} {
    set gap [expr {[lindex $registers $index 0] - [lindex $registers $index-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  lassign [pin_location [$inst getFirstOutput]] driver_x
  set west [lrange $registers 0 $cut-1]
  set east [lrange $registers $cut end]
  set west_x [expr {[tcl::mathop::+ {*}[lmap load $west {lindex $load 0}]] / [llength $west]}]
  set east_x [expr {[tcl::mathop::+ {*}[lmap load $east {lindex $load 0}]] / [llength $east]}]
  if {abs($driver_x - $west_x) > abs($driver_x - $east_x)} {
    set far $west
  } else {
    set far $east
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set sibling [add_buffer [[ord::get_db] findMaster [lindex $::clock_buffer_sizes 0]] $input $x $y]
  foreach load $far {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $sibling
  }
  return 1
}

proc wide_leaves {} {
  set largest [lindex $::clock_buffer_sizes end]
  set split 0
  foreach inst [tree_buffers] {
    if {[[$inst getMaster] getName] eq $largest && [drives_registers $inst] \
        && [load_slew $inst] > $::clock_slew_limit} {
      incr split [split_leaf $inst]
    }
  }
  return $split
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
while {[resize [slow_tree_buffers]] + [resize [level_sizes]]} {
  estimate_parasitics -placement
}
while {[set split [wide_leaves]]} {
  puts "clock: $split wide leaves split"
  estimate_parasitics -placement
  while {[resize [slow_tree_buffers]] + [resize [level_sizes]]} {
    estimate_parasitics -placement
  }
}
set over [lsearch -all -inline -not [lmap inst [tree_buffers] {
  expr {[load_slew $inst] > $clock_slew_limit ? [$inst getName] : ""}
}] {}]
puts "clock: [llength $over] tree buffers over the slew limit at their loads: [lrange $over 0 9]"
set sizes {}
foreach inst [tree_buffers] {
  dict incr sizes [[$inst getMaster] getName]
}
puts "clock: tree buffers [lsort -stride 2 $sizes]"

# BALANCE
# Every group (a tap, or a wide gate's feed) is timed by the mean late arrival at its
# registers, and an early group is delayed until it lies within 0.1 ns of its target. The
# registers' target is the latest group.
# An SRAM's read is the longest path of its bank or table, while its inputs have time to
# spare, so each SRAM tap is scheduled on its own. Its target splits the difference between
# its worst input and worst output setup slack, moved no later than the registers' target,
# no more than 1 ns ahead of it, and no later than the input hold slack allows.
# Inside a group, a leaf whose registers lie 0.1 ns or more ahead of the group's mean is
# delayed to the mean. The builder's subtrees end one level deeper in some branches than in
# others, which left the rectangle sets' leaves 0.35 ns apart.
# The delay that every leaf below a tree buffer needs is put once ahead of that buffer, and the
# rest further down. It is made of sg13g2_dlygate4sd1_1, about 0.25 ns at the slow corner for
# 3 uW, where sg13g2_buf_2 gives 0.11 ns for 1.6 uW, and of sg13g2_buf_2 for the rest. The delay
# cell scales from the slow to the fast corner nearly as the tree's buffers do (2.7 against 2.9
# times), which the larger delay cells do not.
proc pins_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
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
  set clock_arrival [pins_arrival $pins]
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

# The nets below a group's net that drive its registers, each with the registers' pins.
proc group_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    set pins {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$inst getFirstOutput] ne "NULL"} {
        lappend front [[$inst getFirstOutput] getNet]
      }
    }
    if {[llength $pins]} {
      dict set leaves [$net getName] $pins
    }
  }
  return $leaves
}

set delay_cells {sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.1}
proc add_delay {inst amount} {
  lassign [pin_location [$inst findITerm A]] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set added 0
  foreach {cell step} $::delay_cells {
    for {set count [expr {int($amount / $step)}]} {$count > 0} {incr count -1} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] -location $location \
        -buffer_name core_clk_delay_[incr ::delay_count]
      set amount [expr {$amount - $step}]
      incr added
    }
  }
  return $added
}

proc balance_groups {parasitics rounds} {
  set step 0.1
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    sta::worst_slack_cmd max
    set arrivals {}
    set macros {}
    set leaves {}
    foreach group $::groups {
      lassign $group net pins
      dict set arrivals $net [pins_arrival $pins]
      if {[[[sta::sta_to_db_inst [[lindex $pins 0] instance]] getMaster] isBlock]} {
        dict set macros $net $pins
      } else {
        dict set leaves $net [group_leaves [$::block findNet $net]]
      }
    }
    set registers [dict remove $arrivals {*}[dict keys $macros]]
    set last [lindex [lsort -real -stride 2 -index 1 $registers] end-1]
    set latest [dict get $arrivals $last]

    # What each leaf needs: its group's way to the target, and its own way to the group's mean.
    set needs {}
    dict for {net arrival} $arrivals {
      if {[dict exists $macros $net]} {
        dict set needs $net [expr {[macro_target [dict get $macros $net] $latest] - $arrival}]
        continue
      }
      dict for {leaf pins} [dict get $leaves $net] {
        set ahead [expr {$arrival - [pins_arrival $pins]}]
        dict set needs $leaf [expr {$latest - $arrival + ($ahead >= $step ? $ahead : 0.0)}]
      }
    }
    set behind [expr {int([tcl::mathfunc::max {*}[dict values $needs]] / $step)}]
    puts [format "clock: balance on %s, round %d, group means %.3f to %.3f ns (%s), %d steps behind" \
      [string trimleft $parasitics -] $round [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $last $behind]
    set upsize [slow_tree_buffers]
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }

    # Shared delay goes ahead of the highest buffer whose leaves all need it.
    set below {}
    dict for {leaf need} $needs {
      foreach inst [tree_path $leaf] {
        dict lappend below $inst $leaf
      }
    }
    set given {}
    set added 0
    if {$behind >= 1} {
      set order [lsort -integer -decreasing -index 1 [lmap inst [dict keys $below] {list $inst [llength [dict get $below $inst]]}]]
      foreach item $order {
        set inst [lindex $item 0]
        set nets [dict get $below $inst]
        set shared [tcl::mathfunc::min {*}[lmap net $nets {
          expr {[dict get $needs $net] - ([dict exists $given $net] ? [dict get $given $net] : 0.0)}
        }]]
        if {$shared < $step} {
          continue
        }
        incr added [add_delay $inst $shared]
        foreach net $nets {
          dict set given $net [expr {([dict exists $given $net] ? [dict get $given $net] : 0.0) + $shared}]
        }
      }
    }
    set upsized [resize $upsize]
    incr upsized [resize [level_sizes]]
    puts "clock: $added delay cells, $upsized tree buffers upsized"
    if {$parasitics eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    if {!$upsized && $behind < 1} {
      return
    }
  }
}

set delay_count 0
balance_groups -placement 6

# Long branches read faster on their global route than in the placement estimate, most of
# all the gated subtrees that span 2 mm, so the groups are evened out once more on a global
# route. The groute stage routes again from scratch.
detailed_placement
global_route -congestion_iterations 50 -allow_congestion
balance_groups -global_routing 3
set sizes {}
foreach inst [tree_buffers] {
  dict incr sizes [[$inst getMaster] getName]
}
puts "clock: tree buffers [lsort -stride 2 $sizes], $delay_count delay cells"
