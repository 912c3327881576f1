# TECHNOLOGY AND CELLS
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
}

# TIMING VIEWS
# Both corners are loaded, with the SRAM views in each, so repair sees the fast corner's hold.
proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_SLOW_LIB) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(MACRO_FAST_LIB) {
    read_liberty -corner fast $lib
  }
}

# CELL CHOICE, PARASITICS AND ROUTING LAYERS
# The layer values of the estimates are fitted to the extraction of a routed layout of this
# block (make fit-rc), since the platform's read the table reads 1.8 ns faster than their
# extracted wires. Metal2 is kept emptiest in global routing, since a crowded Metal2 slows
# detailed routing most on this kit.
proc set_design_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source flow/lib/layer_rc.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::env(BLOCK_BUILD)/$name.odb
  read_timing_views
  set_design_rules
}

proc save_stage {name} {
  write_db $::env(BLOCK_BUILD)/$name.odb.partial
  file rename -force $::env(BLOCK_BUILD)/$name.odb.partial $::env(BLOCK_BUILD)/$name.odb
}
