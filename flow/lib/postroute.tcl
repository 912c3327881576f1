source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl

load_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BLOCK_BUILD)/route_$corner.spef
}
report_corners route

# NETS BEFORE REPAIR
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# TIMING REPAIR
# Against the extracted wires, which load the long nets up to twice as much as their
# global-route estimate. Only the cells that change move, and only the nets whose pins
# change or move are routed again.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.03
join_fences [expr {20 * [$block getDbUnitsPerMicron]}]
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
puts "repair: $touched nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/postroute_drc.rpt]
detailed_route {*}$route_args
repair_routed_antennas 3 $route_args
check_antennas -report_file $::env(BLOCK_BUILD)/postroute_antennas.rpt

check_placement -verbose
global_connect
check_supplies

save_stage postroute
