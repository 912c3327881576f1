source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source eco/lib.tcl

load_round $::env(BLOCK_BUILD)/round2.odb round2
set eco_start [read_cells $::env(BLOCK_BUILD)/start_cells.txt]

remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental

# TIMING REPAIR
# As in round 2. The misses left after round 2 are within 0.3 ns and hang on nets of 100 to
# 150 fF, so wire buffers now go on every gate on a failing path that drives more than
# 100 fF, still over twice the pins of eight loads.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
buffer_long_nets sg13g2_buf_8 0.100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
report_changes round3 $cells_before $eco_start
route_changed round3 $nets_before
finish_round round3 $cells_before $eco_start
take_round round3 round2 [start_files round2]
