source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BLOCK_BUILD)/groute_congestion.rpt
estimate_parasitics -global_routing
report_corners groute_first

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
join_fences $reach
detailed_placement
global_route -end_incremental

# TIMING REPAIR
# The routed clock wires read slower than their placement estimate, which moves hold most
# where a gated branch meets the main tree. Setup is repaired with 0.1 ns in hand, because
# single endpoints of the extracted layout read up to 0.09 ns worse than this estimate (run
# r12g). Most read better, because the estimate gives nets under 5 fF 1.4 to 2.7 times their
# extracted wire capacitance.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 0.1
remove_buffer_chains 4
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
join_fences $reach
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(BLOCK_BUILD)/groute_antennas.rpt
check_placement -verbose

global_connect
check_supplies
check_constrained

# TIMING
estimate_parasitics -global_routing
report_stage groute
report_corners groute

save_stage groute
