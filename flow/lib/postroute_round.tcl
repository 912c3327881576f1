source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source flow/lib/postroute_lib.tcl

# One repair round on the extracted wires of POSTROUTE_START, saved as postroute_ROUND.
set start $::env(POSTROUTE_START)
set round $::env(POSTROUTE_ROUND)
load_stage $start
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
set block [ord::get_db_block]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/postroute_drc.rpt]
read_extracted $start

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Hold is repaired with 0.05 ns in hand, because a net routed again reads a few tens of ps
# off its estimate. Setup is repaired by sizing alone. Rebuffering here strung 25 rebuffer
# cells in a row on one path (-1.48 ns at sign-off), and no buffer can be removed on the
# routed database, since the incremental global router cannot merge the saved routes of two
# nets (GRT-0703). Capacitance is then repaired once more against the extracted wires and
# the Liberty limits that sign-off holds, because repair_design judges a net by its own
# estimate and passed over return bus nets that were 3% over on the extracted wires. That
# step comes last, since its changes leave the parasitics in a state that the resizer
# refuses (EST-0104).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
repair_extracted_capacitance 0.9
join_fences $reach
detailed_placement

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "repair: $touched nets to route again in round $round"
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
detailed_route {*}$route_args
set antennas [repair_routed_antennas 6 $route_args]
check_antennas -report_file $::env(BLOCK_BUILD)/postroute_${round}_antennas.rpt
check_placement -verbose
global_connect
check_supplies
save_stage postroute_$round

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from the database
# that it runs in.
exec -ignorestderr env EXTRACT_STAGE=postroute_$round openroad -no_init -threads [ord::thread_count] -exit \
  -log $::env(BLOCK_BUILD)/postroute_${round}_extract.log flow/lib/extract.tcl > /dev/null
read_extracted postroute_$round
set misses [count_misses postroute_$round]
dict set misses antennas $antennas
write_misses postroute_$round $misses
report_stage postroute_$round
report_corners postroute_$round
