# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. Their pitch and width are derived in
# the floorplan note.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. The pitch leaves at least two
# straps of each net over the 38.8 um periphery band that VDD! covers.
foreach macro $::env(MACROS) {
  define_pdn_grid -name $macro -macro -cells $macro -grid_over_boundary -halo 0
  add_pdn_stripe -grid $macro -layer Metal5 -width 3.0 -pitch 15.12 -offset 3.78
  add_pdn_connect -grid $macro -layers {Metal4 Metal5}
  add_pdn_connect -grid $macro -layers {Metal5 TopMetal1}
}

pdngen

# pdngen also marks the followpin ends at the die edge as pin shapes. Only the TopMetal1
# straps are the block's supply pins, so the other shapes are taken off the pins.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
