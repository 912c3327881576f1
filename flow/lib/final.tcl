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
# Nominal extraction with the kit's rules, without sign-off's corner spread.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(BLOCK_BUILD)/final.spef
read_spef $::env(BLOCK_BUILD)/final.spef
report_stage final
report_corners final
