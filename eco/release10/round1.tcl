# RELEASE 1.0 ROUND 1: THE OUTPUT PACKER'S SELECT FANOUT
# The 113 MHz database of make signoff (run signoff-3) starts at -0.319 ns and -6.2 ns of TNS at
# 8.5106 ns, on 43 endpoints, every one u_output_packer.queue[0] or queue[1]. Each path leaves a
# slot register (second_slot or read_slot), whose select fans out to the compaction muxes of a
# whole queue row through chains of sg13g2_buf_1 that the placement repair built for the fanout
# limit of 8 (fanout3135, fanout586 and their neighbours). A buf_1 on 150 to 210 fF takes 0.9 to
# 1.1 ns. Sizing those buffers up is enough: a buf_2 halves that delay, the cells keep their
# places and pins, and no net is routed again but the resized cells' own. Buffering is left out,
# since the resizer cannot rebuffer a net with extracted parasitics (RSZ-0075). The round leaves
# the table reads, which meet the period by 0.2 ns or more because the SRAM taps are clocked
# 1 ns early, and any hold endpoint that the sizing moves is repaired with a delay cell.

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
# Against the extracted wires of the 113 MHz database. Setup repair only sizes. It cannot
# rebuffer a net with extracted parasitics (RSZ-0075), and with buffer removal and cloning
# left on it stopped on the global routes of a routed database (RSZ-0074). Buffers are held
# to 1% of the instances in each repair, so that the resized cells and the hold buffers stay
# inside the 4% of instances that the ECO may touch.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

place_changed $cells_before
report_changes round1 $cells_before $eco_start
route_changed round1 $nets_before
finish_round round1 $cells_before $eco_start
take_round round1 start [start_files start]
