source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/netlist.tcl

# NETLIST AND CONSTRAINTS
read_physical_views
read_timing_views
read_verilog $::env(BLOCK_BUILD)/synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(SDC_FILE) flow
check_constrained

# NETLIST CLEAN-UP
# ABC's buffers go before placement. Repair puts back the ones that the layout needs.
remove_buffers
share_ties sg13g2_tielo L_LO 8
share_ties sg13g2_tiehi L_HI 8

# SCAN FLOPS
# The swap comes before the grid, because scan_replace fails once the grid exists, and
# before the outline, whose area counts the larger scan flops.
scan_swap scan_en

# OUTLINE
# The two bank rows set the core width and the cell area sets its height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set banks {}
set tables {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_slice[./]} [$inst getName] -> bank]} {
    lappend banks [list $bank $inst]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {u_pointer_tables\.} [$inst getName]]} {
    lappend tables [list [$inst getName] $inst]
    set macro_area [expr {$macro_area + $area}]
  } else {
    error "floorplan: macro [$inst getName] belongs to no bank and no table"
  }
}
if {[llength $banks] != 12 || [llength $tables] != 3} {
  error "floorplan: found [llength $banks] banks and [llength $tables] tables, not 12 and 3"
}

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set table_master [[lindex $tables 0 1] getMaster]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

set core_width [expr {ceil((6 * $bank_width + $::env(BANK_GAP) + 2 * $::env(BANK_END_CLEARANCE)) / $site_width) * $site_width}]
set core_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {$::env(CORE_HEIGHT) ne ""} {
  set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, ratio %.2f, utilization %.1f%%" \
  $macro_area $cell_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# The die is a few um larger than the core on each side, so that the followpin ends and the
# strap via stacks at the core edge stay inside it. The margin is whole sites and whole rows,
# since initialize_floorplan snaps the core's origin to the row height.
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set core_x $margin_x
set core_y $margin_y
initialize_floorplan -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] -site CoreSite
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# TRACKS
# Cell pins sit on a 0.48 um grid across the rows and 0.42 um along them, so every routing
# layer gets those pitches in place of the technology's alternating ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_design_rules

# BANK ROWS
# Bank b sits in column b / 2. Even banks form the south row, mirrored so that their pins
# face the channel, and odd banks the north row.
proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}
set end_clearance [expr {($core_width - 6 * $bank_width - $::env(BANK_GAP)) / 2}]
set center [expr {$core_x + $core_width / 2}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank inst
  set column [expr {$bank / 2}]
  set x [expr {$core_x + $end_clearance + $column * $bank_width + ($column >= 3 ? $::env(BANK_GAP) : 0)}]
  if {$bank % 2 == 0} {
    set y $core_y
    set orientation MX
  } else {
    set y [expr {$core_y + $core_height - $bank_height}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
}

# POINTER TABLES
# One row across the middle of the channel, pins facing south, with table 0 west of the center
# gap and tables 1 and 2 east of it. The 500 um opening at the center keeps the north-south
# path from the hit pins to the event pins clear. A column of the three blocked the east-west
# routes of the channel and failed global routing.
set table_y [expr {$core_y + ($core_height - $table_height) / 2}]
set west_x [expr {$center - $::env(BANK_GAP) / 2 - $::env(TABLE_OFFSET) - $table_width}]
set east_x [expr {$center + $::env(BANK_GAP) / 2 + $::env(TABLE_OFFSET)}]
set positions [list $west_x $east_x [expr {$east_x + $table_width + $::env(TABLE_GAP)}]]
foreach entry [lsort -dictionary -index 0 $tables] table_x $positions {
  lassign $entry name inst
  place_macro -macro_name $name -location [list [snap $table_x] [snap $table_y]] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $::env(BANK_HALO) -halo_width_y $::env(BANK_HALO)

# Each bank's pin front is fenced for its own bank_slice, so the grant, the return capture
# and later the hold buffers sit at the pins, and no other logic takes the tracks that the
# write lanes and return buses run along.
set depth $::env(BANK_FRONT_DEPTH)
set fences {}
foreach entry $banks {
  lassign $entry bank inst
  set box [$inst getBBox]
  set halo [expr {round($::env(BANK_HALO) * $dbu)}]
  if {$bank % 2 == 0} {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {$low + round($depth * $dbu)}]
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [expr {$high - round($depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block "bank_front_$bank"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  dict set fences $bank [odb::dbGroup_create $region "bank_slice_$bank"]
}
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && [regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_slice[./]} [$cell getName] -> bank]} {
    [dict get $fences $bank] addInst $cell
  }
}
dict for {bank group} $fences {
  puts "floorplan: bank $bank front holds [llength [$group getInsts]] cells"
}

# POWER GRID
# The grid comes before the pins, which are kept clear of its shapes.
source flow/$::env(BLOCK)/pdn.tcl
check_supplies
check_grid -floorplanning

# PINS
source flow/$::env(BLOCK)/pins.tcl

save_stage floorplan
