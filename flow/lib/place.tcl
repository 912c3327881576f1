source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/netlist.tcl

load_stage floorplan
read_constraints $::env(SDC_FILE) flow
check_constrained

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# MACRO OUTPUTS AND TIES
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_macro_outputs sg13g2_buf_4 [expr {4 * $dbu}]
regroup_ties sg13g2_tiehi L_HI 8 [expr {50 * $dbu}]
regroup_ties sg13g2_tielo L_LO 8 [expr {50 * $dbu}]

# SCAN CHAINS
# Eight chains on core_clk and one on reg_clk, stitched in placement order.
set core_flops [scan_chains core_clk 0 8]
set port_flops [scan_chains reg_clk 8 1]
puts "scan: $core_flops core_clk and $port_flops reg_clk flip-flops stitched"

# ELECTRICAL AND SETUP REPAIR
# Setup is repaired here, before the tree, so that the placed slack is that of sized logic
# and the paths left failing are the ones that need an RTL change.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
join_fences [expr {20 * $dbu}]

# DETAILED PLACEMENT
# No padding here: with fences, detailed_placement crashes on padded cells.
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_grid
check_macros
check_constrained

# TIMING
estimate_parasitics -placement
report_stage place

# The 117.5 MHz revision's period, for the record.
set ::env(CORE_PERIOD) 8.5106
read_constraints $::env(SDC_FILE) flow
unset ::env(CORE_PERIOD)
estimate_parasitics -placement
set handle [open $::env(BLOCK_BUILD)/place.rpt a]
puts $handle [format "setup_wns_ns %.3f at 8.5106 ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ns %.1f at 8.5106 ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

save_stage place
