# RELEASE 1.1: GATHER CONFLICTS AND EVENT LENGTH
# The round adds the cones of the new registers of release 1.1 (GATHER_CONFLICTS, the event
# timer behind EVENT_CYCLES_MAX, the gather's conflict and queue flags, two write selects) and
# of the read data register, whose multiplexer gains both addresses and the new ID, from the
# patched netlist into a routed revision of release 1.0. The gather's two flags sit at the
# gather, where their inputs are. Everything else sits beside the register bank at the east
# end, where the command registers and the read data register are. The old read cone is
# swept once nothing reads it. Unchanged cells stay locked in place while the new ones are
# legalized, and only nets whose pins changed are routed again.

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source eco/lib.tcl
source eco/functional_lib.tcl

set round $::env(ROUND_NAME)
read_db $::env(ECO_START)
read_timing_views
set_design_rules
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_PARASITICS)_$corner.spef
}
set start_cells [cell_record]
write_cells $start_cells $::env(BLOCK_BUILD)/start_cells.txt
report_corners ${round}_start

remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental

# PATCH
source $::env(PATCH_FILE)
lassign [apply_patch $patch_gates $patch_registers $patch_changed] added scan_flops
set dead [sweep_dead_cells]

# PLACES, CLOCK AND SCAN
set gather [unit_middle u_stitch_gather.]
set register_bank [unit_middle u_reg_bank.]
estimate_places $added [list count_gather_conflict $gather trigger_queued $gather u_reg_bank $register_bank]
spread_new_cells $added 0.75
connect_clock_branches $scan_flops clk 40 8 8 8 0.04
join_scan_chain $scan_flops scan_en clk
take_nearest_tree_nets $added
place_changed $cells_before
save_stage ${round}_placed

# ROUTING AND VIEWS
route_functional $round $nets_before $cells_before
finish_functional_round $round $start_cells
