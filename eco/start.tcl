source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source eco/lib.tcl

read_db $::env(ECO_START)
read_timing_views
set_design_rules
write_cells [cell_record] $::env(BLOCK_BUILD)/start_cells.txt

# TIMING AT THE ECO PERIOD
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
extract_corners start
read_corners start
report_corners start
