# PIN REGIONS
# Each interface faces its neighbour. The hit links, clock and reset come from the receivers
# through the south center gap, the event stream leaves through the north center gap, the
# trigger port enters at the west end and the register and test pins at the east end. West
# and east pins stay within the channel between the bank rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_bank\\?\[} [$inst getName]]} {
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}

set gap_west [expr {$core_x + $core_width / 2 - $::env(BANK_GAP) / 2 + 10}]
set gap_east [expr {$core_x + $core_width / 2 + $::env(BANK_GAP) / 2 - 10}]
set channel_south [expr {$core_y + $bank_height + $::env(BANK_HALO) + 10}]
set channel_north [expr {$core_y + $core_height - $bank_height - $::env(BANK_HALO) - 10}]

set interfaces [list \
  bottom:$gap_west-$gap_east {^(clk|rst_n|hit[0-3]_(valid|data))$} \
  top:$gap_west-$gap_east {^evt_(valid|last|data|ready)$} \
  left:$channel_south-$channel_north {^trg_(valid|last|data)$} \
  right:$channel_south-$channel_north {^(reg_\w+|test_mode|scan_en|scan_in|scan_out)$}]

# PORTS BY NAME
set assigned {}
dict for {region pattern} $interfaces {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    if {[regexp $pattern $base]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] ports on $region"
  lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    error "pins: port [$bterm getName] belongs to no interface"
  }
}

# GRID KEEP-OUTS
# A pin must not touch the supply shapes on its own layer, such as the Metal2 and Metal3 pads
# of the strap via stacks. Every grid shape that comes within reach of an edge is taken off
# that edge's pin slots, widened by the layer's spacing and a pin width on each side.
set die [$block getDieArea]
set reach [expr {5 * $dbu}]
set edges [list bottom Metal2 top Metal2 left Metal3 right Metal3]
set excluded {}
foreach {edge layer_name} $edges {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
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
          set boxes {}
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          switch $edge {
            bottom {set near [expr {$y0 < [$die yMin] + $reach}]; set low $x0; set high $x1}
            top {set near [expr {$y1 > [$die yMax] - $reach}]; set low $x0; set high $x1}
            left {set near [expr {$x0 < [$die xMin] + $reach}]; set low $y0; set high $y1}
            right {set near [expr {$x1 > [$die xMax] - $reach}]; set low $y0; set high $y1}
          }
          if {$near} {
            lappend excluded [format "%s:%.3f-%.3f" $edge \
              [expr {double($low - $clearance) / $dbu}] [expr {double($high + $clearance) / $dbu}]]
          }
        }
      }
    }
  }
}
set excluded [lsort -unique $excluded]
puts "pins: [llength $excluded] spans kept clear of the grid"

# Pins take Metal2 on the north and south edges and Metal3 on the west and east edges.
set exclusions {}
foreach span $excluded {
  lappend exclusions -exclude $span
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$exclusions
