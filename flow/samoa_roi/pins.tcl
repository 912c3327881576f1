# PIN REGIONS
# Each interface faces its neighbour. The hit links, clock and reset come from the receivers
# through the south center gap, the event stream leaves through the north center gap, the
# trigger port enters at the west end and the register and test pins at the east end. West
# and east pins stay within the channel between the bank rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_bank\\?\[} [$inst getName]]} {
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}

set gap_west [expr {$core_width / 2 - $::env(BANK_GAP) / 2 + 10}]
set gap_east [expr {$core_width / 2 + $::env(BANK_GAP) / 2 - 10}]
set channel_south [expr {$bank_height + $::env(BANK_HALO) + 10}]
set channel_north [expr {$core_height - $bank_height - $::env(BANK_HALO) - 10}]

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

# Pins take Metal2 on the north and south edges and Metal3 on the west and east edges.
# Their order is set again from the placed cells in the placement stage.
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
