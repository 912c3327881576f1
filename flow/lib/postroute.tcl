source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/netlist.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl

load_stage route
spread_wire_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
set block [ord::get_db_block]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/postroute_drc.rpt]

# PARASITICS
# Every routed net is timed on its extracted wires. The estimate runs first only so that
# repair times each net that it changes on a Steiner tree, since without it repair saw no
# wire at all on a new buffer's output. The global-route estimate is no use here, because
# repair stops on a net whose saved guides miss a pin (RSZ-0074).
proc read_extracted {stage} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_BUILD)/${stage}_$corner.spef
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Slew and capacitance violators and the worst slacks on the parasitics as read.
proc count_misses {name} {
  set handle [open $::env(BLOCK_BUILD)/${name}_electrical.rpt w]
  set misses {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    puts $handle "$corner\n$text"
    dict set misses electrical_$corner [regexp -all {\(VIOLATED\)} $text]
    dict set misses hold_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  close $handle
  dict set misses setup_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  return $misses
}

read_extracted route
report_corners route

# REPAIR ROUNDS
# Each round repairs on the parasitics of the last extraction, routes every changed net
# again, repairs antennas, and extracts the saved database once more in a session of its
# own, since extraction drops the router's patches from the database that it runs in. The
# rounds end once slew, capacitance and hold are met on the extracted wires, or once a
# round has mended neither (a tie net, for one, is never repaired). Hold is
# repaired with 0.05 ns in hand, because a net routed again reads a few tens of ps off its
# estimate. Setup is repaired by sizing alone. Rebuffering here strung 25 rebuffer cells in a
# row on one path (-1.48 ns at sign-off), and no buffer can be removed on the routed
# database, since the incremental global router cannot merge the saved routes of two nets
# (GRT-0703).
file delete $::env(BLOCK_BUILD)/postroute_check.rpt
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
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
  check_antennas -report_file $::env(BLOCK_BUILD)/postroute_antennas.rpt
  check_placement -verbose
  global_connect
  check_supplies
  save_stage postroute

  # EXTRACTION
  exec -ignorestderr env EXTRACT_STAGE=postroute openroad -no_init -threads [ord::thread_count] -exit \
    -log $::env(BLOCK_BUILD)/postroute_extract.log flow/lib/extract.tcl > /dev/null
  read_extracted postroute
  set misses [count_misses postroute_$round]
  dict set misses antennas $antennas
  set handle [open $::env(BLOCK_BUILD)/postroute_check.rpt a]
  puts $handle "round $round $misses"
  close $handle
  puts "postroute: round $round $misses"
  set electrical [expr {[dict get $misses electrical_slow] + [dict get $misses electrical_fast]}]
  set hold [expr {min([dict get $misses hold_slow], [dict get $misses hold_fast])}]
  if {!$electrical && $hold >= 0} {
    break
  }
  if {$round > 1 && $electrical >= $last_electrical && $hold <= $last_hold} {
    puts "postroute: round $round gained nothing, so the rounds stop"
    break
  }
  set last_electrical $electrical
  set last_hold $hold
}

# TIMING
report_stage postroute
report_corners postroute
