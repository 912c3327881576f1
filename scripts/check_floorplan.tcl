#!/bin/sh
# Usage: scripts/check_floorplan.tcl DATABASE \
exec env FLOORPLAN_DB="$1" openroad -no_init -exit "$0"

# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.01
set target_gap 200.0
set gap_tolerance 1.0
set minimum_front_depth 20.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layers {TopVia2 TopMetal2}
set nwell_space 1.8               ;# NW.b1, PWell between NWells
set cell_nwell_side 0.24          ;# a cell's NWell past its left and right edges
set cell_nwell_end 0.39           ;# past its top or bottom edge
set sram_nwell_end 0.225          ;# an SRAM's NWell past its pin edge
set config flow/samoa_roi/config.mk

set misses 0
set checks 0
proc miss {message} {
  incr ::misses
  puts "MISS: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    miss $message
  }
}

if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  puts "MISS: no database given or found"
  exit 1
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]

# FLOW SETTINGS
set handle [open $config]
set settings [read $handle]
close $handle
check {[regexp -line {^CORE_UTILIZATION\s*:?=\s*([0-9.]+)} $settings -> setting] && abs($setting - $target_utilization) < 1e-6} \
  "$config sets CORE_UTILIZATION to $target_utilization"
check {[regexp -line {^BANK_GAP\s*:?=\s*([0-9.]+)} $settings -> setting] && abs($setting - $target_gap) < $gap_tolerance} \
  "$config sets BANK_GAP to $target_gap um"

# MACROS
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_slice[./]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[string match RM_IHPSG13_1P_256x32* [$master getName]]} {
    lappend tables $inst
  } else {
    miss "macro [$inst getName] is neither a bank nor a pointer table"
  }
}
check {[dict size $banks] == 12} "12 bank macros found ([dict size $banks])"
check {[llength $tables] == 3} "3 pointer table macros found ([llength $tables])"
if {[dict size $banks] != 12 || [llength $tables] != 3} {
  puts "floorplan check: cannot go on without every macro"
  exit 1
}

# UTILIZATION AT THE FLOORPLAN
# The floorplan stage stores the cell area that it sized the core for.
set stored [odb::dbDoubleProperty_find $block floorplan_cell_area]
incr checks
if {$stored eq "NULL"} {
  miss "the database holds no floorplan cell area"
} else {
  set macro_area 0.0
  foreach inst [concat [dict values $banks] $tables] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {([$stored getValue] + $macro_area) / $core_area}]
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass [format "utilization at the floorplan %.1f%% (target %.0f%% within %.0f points)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  } else {
    miss [format "utilization at the floorplan %.1f%%, not %.0f%% within %.0f points" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  }
}

# BANK ROWS
# Even banks in the south row mirrored MX, odd banks in the north row R0, bank b in column
# b / 2, three abutted banks each side of the center gap.
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$bank % 2 == 0} {
    check {$orientation eq "MX" && [$box yMin] == [$core yMin]} "bank $bank in the south row, mirrored MX ($orientation)"
  } else {
    check {$orientation eq "R0" && [$box yMax] == [$core yMax]} "bank $bank in the north row, R0 ($orientation)"
  }
}
foreach row {0 1} {
  set previous ""
  for {set column 0} {$column < 6} {incr column} {
    set box [[dict get $banks [expr {2 * $column + $row}]] getBBox]
    check {($column < 3) == ([$box xMax] <= $center)} "bank [expr {2 * $column + $row}] in column $column, [expr {$column < 3 ? "west" : "east"}] of the center"
    if {$previous ne ""} {
      set spacing [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$column == 3} {
        check {abs($spacing - $target_gap) <= $gap_tolerance && abs(([$previous xMax] + [$box xMin]) / 2 - $center) <= $gap_tolerance * $dbu} \
          [format "center gap of row %d is %.2f um and centered" $row $spacing]
      } else {
        check {$spacing == 0} [format "bank [expr {2 * $column + $row}] abuts its west neighbour (%.3f um)" $spacing]
      }
    }
    set previous $box
  }
}

# Pointer tables in one row in the channel, R0 with their pins facing south, clear of the
# center gap on both sides, with the first west of it and the others east.
set south_top [[[dict get $banks 0] getBBox] yMax]
set north_bottom [[[dict get $banks 1] getBBox] yMin]
set table_y {}
set west 0
foreach inst $tables {
  set box [$inst getBBox]
  lappend table_y [$box yMin]
  set clear [expr {[$box xMin] >= $center + $target_gap / 2 * $dbu || [$box xMax] <= $center - $target_gap / 2 * $dbu}]
  if {[$box xMax] <= $center} {
    incr west
  }
  check {[$inst getOrient] eq "R0" && $clear && [$box yMin] > $south_top && [$box yMax] < $north_bottom} \
    "table [$inst getName] in the channel beside the center gap, R0"
}
check {[llength [lsort -unique $table_y]] == 1 && $west == 1} "tables in one row, one west of the center ($west)"

# WELL SPACING AT THE MACROS
# The SRAMs' NWell reaches their outline, so every row must keep the cells' NWell 1.8 um
# from it on each side of each macro.
set side_clearance [expr {round(($nwell_space + $cell_nwell_side) * $dbu)}]
set end_clearance [expr {round(($nwell_space + $cell_nwell_end + $sram_nwell_end) * $dbu)}]
set close_rows {}
foreach inst [concat [dict values $banks] $tables] {
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [$macro yMin] - $end_clearance && [$box yMin] < [$macro yMax] + $end_clearance &&
        [$box xMax] > [$macro xMin] - $side_clearance && [$box xMin] < [$macro xMax] + $side_clearance} {
      set side [expr {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]}]
      set spacing [expr {$side ? max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax]) : max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
      lappend close_rows [format "%s at %.3f um" [$inst getName] [um $spacing]]
    }
  }
}
check {![llength $close_rows]} [format "every row %.2f um from a macro's side and %.3f um from its ends (%d closer)" \
  [um $side_clearance] [um $end_clearance] [llength $close_rows]]
foreach entry [lrange $close_rows 0 9] {
  puts "      $entry"
}

# KEEP-OUTS IN FRONT OF THE BANK PINS
# A fence must lie against each bank's pin edge, and no cell of another unit may sit in it.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region $box]
  }
}
dict for {bank inst} $banks {
  set macro [$inst getBBox]
  set found ""
  foreach entry $regions {
    lassign $entry region box
    set facing [expr {$bank % 2 == 0 ? [$box yMin] - [$macro yMax] : [$macro yMin] - [$box yMax]}]
    if {[$box xMin] <= [$macro xMin] + $dbu && [$box xMax] >= [$macro xMax] - $dbu && $facing >= 0 && $facing <= 5 * $dbu} {
      set found $entry
    }
  }
  incr checks
  if {$found eq ""} {
    miss "bank $bank has no keep-out in front of its pins"
    continue
  }
  lassign $found region box
  set depth [um [$box getDY]]
  check {[$region getRegionType] eq "EXCLUSIVE" && $depth >= $minimum_front_depth} \
    [format "bank %d pin front fenced, %.1f um deep" $bank $depth]
  set members {}
  foreach group [$region getGroups] {
    foreach member [$group getInsts] {
      dict set members $member 1
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [dict exists $members $cell] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin] && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
      incr intruders
    }
  }
  check {$intruders == 0} "bank $bank pin front holds no other unit's cells ($intruders)"
}

# PIN SIDES
# Hit links, clock and reset south and event stream north, both in the center gap; trigger
# west; register and test pins east, both between the bank rows.
set gap_west [expr {$center - $target_gap / 2 * $dbu}]
set gap_east [expr {$center + $target_gap / 2 * $dbu}]
set sides {
  {^(clk|rst_n|hit[0-3]_(valid|data))$} south
  {^evt_(valid|last|data|ready)$} north
  {^trg_(valid|last|data)$} west
  {^(reg_\w+|test_mode|scan_en|scan_in|scan_out)$} east
}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  set side ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $base]} {
      set side $edge
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend wrong "$name (no side or no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        south {set good [expr {[$box yMin] == [$die yMin] && $x > $gap_west && $x < $gap_east}]}
        north {set good [expr {[$box yMax] == [$die yMax] && $x > $gap_west && $x < $gap_east}]}
        west {set good [expr {[$box xMin] == [$die xMin] && $y > $south_top && $y < $north_bottom}]}
        east {set good [expr {[$box xMax] == [$die xMax] && $y > $south_top && $y < $north_bottom}]}
      }
      if {!$good} {
        lappend wrong "$name (not on the $side edge where it belongs)"
      }
    }
  }
}
check {$signal_ports > 0 && ![llength $wrong]} "all $signal_ports signal pins on their interface's edge"
foreach entry [lrange $wrong 0 19] {
  puts "      $entry"
}

# DIE
# Every instance, pin and supply shape lies inside the die. Supply shapes within reach of an
# edge are kept for the pin clearance below.
set reach [expr {5 * $dbu}]
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside "pin [$bterm getName]"
      }
    }
  }
}
set edge_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] x y
        set boxes [lmap box [$via getBoxes] {list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
      } else {
        set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
          lappend outside "[$net getName] on [$layer getName]"
        }
        if {$x0 < [$die xMin] + $reach || $y0 < [$die yMin] + $reach || $x1 > [$die xMax] - $reach || $y1 > [$die yMax] - $reach} {
          lappend edge_shapes [list $layer $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
}
check {![llength $outside]} "every instance, pin and supply shape inside the die ([llength $outside] outside)"
foreach entry [lrange [lsort -unique $outside] 0 9] {
  puts "      $entry"
}

# Each signal pin keeps its layer's spacing from the supply shapes on that layer.
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      foreach shape $edge_shapes {
        lassign $shape shape_layer x0 y0 x1 y1 net
        if {$shape_layer ne $layer} {
          continue
        }
        set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
        set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
        if {hypot($dx, $dy) < [$layer getSpacing]} {
          lappend touching "[$bterm getName] at $net on [$layer getName]"
        }
      }
    }
  }
}
set touching [lsort -unique $touching]
check {![llength $touching]} "every signal pin clear of the grid on its layer ([llength $touching] too close)"
foreach entry [lrange $touching 0 9] {
  puts "      $entry"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
check {$max_layer > 0 && $max_layer <= $top_level} "signal routing stops at $top_signal_layer (level $max_layer)"
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
check {![llength $high_pins]} "no signal pin above $top_signal_layer ([llength $high_pins])"
check {[llength $supply_pins] && [lsort -unique $supply_pins] eq $supply_pin_layer} \
  "supply pins only on $supply_pin_layer ([lsort -unique $supply_pins])"
proc wire_levels {wire} {
  set levels {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend levels [[$decoder getLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
    }
  }
  return $levels
}
set high_wires 0
set chip_shapes 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in $chip_layers} {
        incr chip_shapes
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach level [wire_levels $wire] {
      if {$level > $top_level} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "no signal or clock wire above $top_signal_layer ($high_wires)"
check {$chip_shapes == 0} "nothing on [join $chip_layers { or }] ($chip_shapes shapes)"

# SCAN
# Every flip-flop is a scan flip-flop, and each stitched chain runs from scan_in[k] to
# scan_out[k] on one clock, ending on no synchronizer's first stage.
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
check {$scan > 0 && $plain == 0} "every flip-flop is a scan flip-flop ($scan scan, $plain plain)"

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The scan data may pass repair buffers on its way to the next flop or the port.
proc chain_step {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set stitched 0
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "clk" : "reg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  incr checks
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    miss "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set visited {}
  set ends 0
  while {$length < 100000} {
    lassign [chain_step $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set ends 1
    }
    if {[llength $flops] != 1 || [dict exists $visited [lindex $flops 0]]} {
      break
    }
    set last [lindex $flops 0]
    dict set visited $last 1
    incr length
    dict set clocks [clock_root [$last findITerm CLK]] 1
    set net [[$last findITerm Q] getNet]
  }
  if {$ends && $length > 0} {
    incr stitched
    incr chained $length
    pass "chain $chain stitched, $length flip-flops"
  } else {
    miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flip-flops)"
    continue
  }
  check {[dict keys $clocks] eq $clock} "chain $chain clocked by $clock alone ([dict keys $clocks])"
  check {![string match *first_stage* [$last getName]]} "chain $chain does not end on a synchronizer's first stage"
}
check {$stitched == 9} "all 9 chains stitched"
check {$chained == $scan} "every scan flip-flop is on a chain ($chained of $scan)"

puts [format "floorplan check: %d checks, %d misses" $checks $misses]
exit [expr {$misses ? 1 : 0}]
