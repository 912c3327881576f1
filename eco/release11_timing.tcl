# RELEASE 1.1: TIMING ROUNDS
# The functional round's logic is repaired on placement estimates, which read the event
# timer's place select (read_place to ending_start, a 12-way multiplexer of 18 bits behind a
# decoder and buf_1 fanout trees) 2 ns better than its extracted wires. These rounds repair on
# the extracted parasitics of the round before, as the 117.5 MHz revision's round 1 does:
# electrical repair, a buffer on each new net whose slew comes within a fifth of the slow
# library's 2.507 ns limit, setup repair by sizing only (the resizer cannot rebuffer a net
# with extracted parasitics, RSZ-0075), and hold repair with delay cells. A second round
# repairs what the first one's new wires and sizes leave, on that round's own extraction.

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source eco/lib.tcl
source eco/functional_lib.tcl

set round $::env(ROUND_NAME)
load_round $::env(BLOCK_BUILD)/$::env(ROUND_START).odb $::env(ROUND_START)
set start_cells [read_cells $::env(BLOCK_BUILD)/start_cells.txt]

remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20
buffer_slow_nets $start_cells 2.0 sg13g2_buf_4 release11_${round}_slew
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning -setup_margin 0.1
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
route_changed_locked $round $nets_before $cells_before
finish_functional_round $round $start_cells
