# ROUND 1: REPAIR AT THE ECO PERIOD
# Release 1.2's trial layout of the gated RTL (r12b) met 8.5106 ns before any round, at +0.084 ns
# of setup and +0.042 ns of hold at the fast corner on its own extraction, so the round repairs
# only what the shorter period leaves on the extracted wires of the 113 MHz database: slew and
# capacitance, setup by sizing, and hold with delay cells. Setup repair only sizes, because the
# resizer cannot rebuffer a net with extracted parasitics (RSZ-0075), and with buffer removal
# and cloning left on it stopped on the global routes of a routed database (RSZ-0074). Buffers
# are held to 1% of the instances in each repair, so that the resized cells and the hold buffers
# stay inside the 4% of instances that the ECO may touch. A round that gains nothing is not
# taken, and the revision is then the 113 MHz database itself.

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source eco/lib.tcl

load_round $::env(ECO_START) start
set eco_start [read_cells $::env(BLOCK_BUILD)/start_cells.txt]

remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental

# ELECTRICAL AND TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
report_changes round1 $cells_before $eco_start
route_changed round1 $nets_before
finish_round round1 $cells_before $eco_start
take_round round1 start [start_files start]
