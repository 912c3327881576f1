source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl

load_stage place
read_constraints $::env(SDC_FILE) flow
set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the neighbours see one known load
# and one known drive.
buffer_ports -inputs -outputs

# STATIC NETS
# repair_design passes over a net that case analysis holds constant. test_mode reaches SRAMs
# and reset bypasses along the whole strip, and left as one net it drew 177 antenna diodes
# and 5.9 ns of slew. Its case analysis is lifted for one repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# CLOCK TREES
source flow/$::env(BLOCK)/clock.tcl
join_fences $reach
detailed_placement

# PORT BUDGETS
# The SDC is read again with the tree in, so that each port delay counts from the clock's
# mean arrival at the registers. It can be read only once more in a session, because
# OpenSTA cannot replace an input delay that has a reference pin.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
estimate_parasitics -placement
report_corners cts_tree

# TIMING REPAIR
# Hold is repaired at both corners in one pass, since the SRAM inputs bind at the slow corner.
# Most of their delay cells go onto the write lanes near the center, and the few that drive
# one bank's pins alone join its fence.
repair_timing -setup -skip_pin_swap
remove_buffer_chains 4
repair_timing -setup -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin 0.03
join_fences $reach

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

# TIMING
estimate_parasitics -placement
report_stage cts
report_corners cts

save_stage cts
