# ROUND 1: THE GATHER'S FIRST TABLE REQUEST
# The round sizes the cell of the longest stage of every path under 0.1 ns at 8.5106 ns, one
# step up in each pass, and the cells keep their places and pins. It was written from the paths
# of release 1.2's database r12d, which read -0.228 ns on seven endpoints, table_read_group[0]
# to [6]. Each leaves the head trigger's frame tag (u_stitch_gather.g_entry[0].held[18]) and
# runs through sg13g2_buf_1 cells that placement repair built for the fanout limit of 8, the
# first of them (fanout1466) at 1.06 ns on 0.18 pF. A first form that let repair_design add
# buffers for its slew and fanout margins ended at -1.035 ns after routing, so no buffer is
# added. Hold is repaired with delay cells, held to 1% of the instances. On the database of run
# r12g the start reads +0.133 ns at 8.5106 ns, so the round changes no cell and is not taken.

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

# SETUP BY SIZING
size_up_paths 0.1 6

# HOLD
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
report_changes round1 $cells_before $eco_start
route_changed round1 $nets_before
finish_round round1 $cells_before $eco_start
take_round round1 start [start_files start]
