source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source eco/lib.tcl

load_round $::env(BLOCK_BUILD)/round1.odb round1
set eco_start [read_cells $::env(BLOCK_BUILD)/start_cells.txt]

remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental

# TIMING REPAIR
# Sizing first, on the extracted wires of round 1, as in round 1. The gates that still drive
# a detoured net on a failing path then get a buffer of their own, since above 150 fF the
# wire and not the pins is the load (eight loads come to about 40 fF).
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
buffer_long_nets sg13g2_buf_8 0.150
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
report_changes round2 $cells_before $eco_start
route_changed round2 $nets_before
finish_round round2 $cells_before $eco_start
take_round round2 round1 [start_files round1]
