source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl

load_stage postroute

# FILL
# Plain fill only. Decap cells beside routed Metal1 break the kit's M1.b spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
check_grid
check_macros

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
save_stage final
write_def $::env(BLOCK_BUILD)/final.def
write_verilog $::env(BLOCK_BUILD)/final.v

# TIMING
# The kit's rules with the same 12% corner spread as sign-off's extraction.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
set spef $::env(BLOCK_BUILD)/final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $::env(BLOCK_BUILD)/final_$corner.spef
  read_spef -corner $corner $::env(BLOCK_BUILD)/final_$corner.spef
}
report_stage final
report_corners final
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(BLOCK_BUILD)/final_electrical.rpt
