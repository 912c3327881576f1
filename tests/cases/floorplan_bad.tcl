read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK 3 MOVED 10 UM EAST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_bank\\?\[3\\?\]\.u_bank_slice[./]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}

# POINTER TABLE 2 MIRRORED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_table\\?\[2\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# HIT0_VALID ON THE EAST EDGE
set core [$block getCoreArea]
place_pin -pin_name hit0_valid -layer Metal3 -pin_size {0.5 0.5} -force_to_die_boundary \
  -location [list [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax] + [$core yMin]) / 2 / $dbu}]]

# SIGNAL WIRE ON TOPMETAL1
set net [[$block findBTerm evt_ready] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$core xMax] / 2}] [expr {10 * $dbu}]
$encoder addPoint [expr {[$core xMax] / 2}] [expr {200 * $dbu}]
$encoder end

write_db $::env(BAD_DB)
