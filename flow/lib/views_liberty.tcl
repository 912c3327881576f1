source flow/lib/checks.tcl

# ONE CORNER
# Only this corner's cells are loaded. With two corners in the session, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_db $::env(BLOCK_BUILD)/final.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set views $::env(BLOCK_BUILD)/views
read_spef $views/$::env(DESIGN_TOP)_$corner.spef

# CONSTRAINTS
# The SDC drives every input with an sg13g2_buf_4, clocks included, and loads the outputs.
# write_timing_model would add the driver's delay to each arc and the loads to the outputs,
# and the chip then counts its own drivers and loads again. Both commands are skipped while
# the SDC is read. Port delays and derates are set aside by write_timing_model itself.
set ::clock_tree_built 1
set port_commands {set_driving_cell set_load}
foreach command $port_commands {
  rename $command sdc_$command
  proc $command {args} "puts \"views: $command left out on \[llength \[lindex \$args end\]\] ports\""
}
read_constraints $::env(SDC_FILE) func
foreach command $port_commands {
  rename $command {}
  rename sdc_$command $command
}
report_clock_properties

# TIMING MODEL
set name $::env(DESIGN_TOP)_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $views/$name.lib
