source flow/lib/platform.tcl
source flow/lib/checks.tcl

read_db $::env(BLOCK_BUILD)/final.odb
set views $::env(BLOCK_BUILD)/views
set top $::env(DESIGN_TOP)

# ABSTRACT
# The block routes on Metal1 to Metal5 and has its straps on TopMetal1, so each of those
# layers is obstructed over the whole block and the chip crosses it on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# NETLISTS
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_power.v

# CONSTRAINTS
# Read as the block was closed, with both corners of the flow and their extracted wires, so
# that each port delay is written with the reference pin chosen on the routed clock tree.
read_timing_views
foreach corner {slow fast} {
  read_spef -corner $corner $views/${top}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
write_sdc -no_timestamp -digits 4 $views/$top.sdc
