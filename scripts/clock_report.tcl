#!/bin/sh
# Usage: scripts/clock_report.tcl DATABASE \
for corner in slow fast; do env CLOCK_DB="$1" CLOCK_CORNER=$corner openroad -no_init -exit "$0" || exit 1; done; exit 0

# One session a corner, so that no clock latency mixes the corners' libraries.
proc fail {message} {
  puts "clock report: $message"
  exit 1
}
foreach name {CLOCK_DB CLOCK_CORNER PLATFORM_DIR SDC_FILE SLOW_LIB FAST_LIB MACRO_SLOW_LIB MACRO_FAST_LIB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set; run it from make"
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  fail "no database $::env(CLOCK_DB)"
}
set corner $::env(CLOCK_CORNER)
set target_utilization 52.0

# DATABASE AND VIEWS
read_db $::env(CLOCK_DB)
if {$corner eq "slow"} {
  set libraries [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIB)]
} else {
  set libraries [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIB)]
}
foreach library $libraries {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# Extracted when the database is routed, else estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(CLOCK_DB)]_clock_$corner.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
sta::worst_slack_cmd max

# LATENCY AT EVERY SINK
# The latency of a sink is the mean of its early and late arrival of the rising edge. Clock
# gates are left out, since they are branch points and not sinks.
puts "clock report: $corner corner, $parasitics parasitics, mode func"
puts [format "%-8s %-6s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
set ends {}
foreach clock {core_clk reg_clk} {
  set latencies {flops {} macros {}}
  set by_pin {}
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter is_clock]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter is_clock]
    }
  }
  set seen {}
  foreach pin $pins {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      # An SRAM's test clock is tied off.
      if {$kind eq "macros"} {
        continue
      }
      fail "no clock arrival at [get_full_name $pin]"
    }
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set latency [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
    dict lappend latencies $kind $latency
    dict set by_pin [get_full_name $pin] $latency
  }
  dict set latencies all [concat [dict get $latencies flops] [dict get $latencies macros]]
  if {![llength [dict get $latencies flops]]} {
    fail "$clock reaches no flip-flop"
  }
  foreach kind {all flops macros} {
    set values [dict get $latencies $kind]
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  lappend ends $clock [lsort -real -stride 2 -index 1 $by_pin]
}

# EARLIEST AND LATEST SINKS
# The three sinks at each end of a clock's spread name the branches that set its skew.
foreach {clock sorted} $ends {
  foreach {side first last} {earliest 0 5 latest end-5 end} {
    foreach {name latency} [lrange $sorted $first $last] {
      puts [format "%-8s %-8s %8.3f %s" $clock $side $latency $name]
    }
  }
}

# SRAM CLOCKS
# Each SRAM's clock against the mean clock of the registers that capture its outputs, with the
# worst slack at its inputs and outputs in this corner. The tree schedules the SRAMs early, so
# the capture registers should be clocked later, and the inputs should keep the spare time.
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# The registers reached from a macro's outputs through at most the given depth of logic.
proc capture_registers {macro depth} {
  set registers {}
  set visited {}
  set front [list $macro]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {$load eq $iterm || [dict exists $visited $cell] || [[$cell getMaster] isBlock]} {
            continue
          }
          dict set visited $cell 1
          if {[[$cell getMaster] isSequential]} {
            lappend registers $cell
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

set core_latency [dict create {*}[lindex $ends 1]]
puts [format "%-44s %8s %8s %8s %8s %8s %8s" sram clock_ns capture_ns ahead_ns in_setup in_hold out_setup]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set name [get_full_name $cell]
  if {![dict exists $core_latency $name/A_CLK]} {
    fail "no core_clk arrival at $name/A_CLK"
  }
  set clock_latency [dict get $core_latency $name/A_CLK]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set captures {}
  foreach register [capture_registers $inst 6] {
    foreach clock_pin [get_pins -of_objects [get_cells [$register getName]] -filter is_clock] {
      if {[dict exists $core_latency [get_full_name $clock_pin]]} {
        lappend captures [dict get $core_latency [get_full_name $clock_pin]]
      }
    }
  }
  if {![llength $captures]} {
    fail "no register captures the outputs of $name"
  }
  set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  puts [format "%-44s %8.3f %8.3f %8.3f %8s %8s %8s" $name $clock_latency $capture [expr {$capture - $clock_latency}] \
    [worst_slack $inputs slack_max] [worst_slack $inputs slack_min] [worst_slack $outputs slack_max]]
}

# CLOCK GATES
# A gate sits higher in the tree than its registers and sees the clock earlier, so its enable
# has less time than the registers' own paths. Every gate's enable slack at this corner.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
puts [format "%-60s %8s %8s %8s" gate latency_ns setup_ns hold_ns]
set worst_setup ""
set worst_hold ""
foreach inst $gates {
  set cell [get_cells [$inst getName]]
  set enable [get_pins [get_full_name $cell]/GATE]
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set late [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$late eq "NULL"} {
    fail "no clock arrival at [get_full_name $clock_pin]"
  }
  set setup [worst_slack $enable slack_max]
  set hold [worst_slack $enable slack_min]
  if {$setup eq "none" || $hold eq "none"} {
    fail "the enable of [get_full_name $cell] is not timed"
  }
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  puts [format "%-60s %8.3f %8.3f %8.3f" [get_full_name $cell] [sta::time_sta_ui [$late arrival]] $setup $hold]
}
if {[llength $gates]} {
  puts [format "clock gates: %d, worst enable setup slack %.3f ns, worst enable hold slack %.3f ns" \
    [llength $gates] $worst_setup $worst_hold]
}

# UTILIZATION
# At the floorplan from the cell area that it stored, and now from the placed cells, fill
# and antenna diodes aside.
if {$corner eq "slow"} {
  set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  if {$property eq "NULL"} {
    fail "the database has no floorplan_cell_area"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ne "sg13g2_antennanp"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set floorplan [expr {100 * ($macro_area + [$property getValue]) / $core_area}]
  set final [expr {100 * ($macro_area + $cell_area) / $core_area}]
  puts [format "utilization at the floorplan %.1f%% (target %.1f%%), now %.1f%%, cells %.0f um2 at the floorplan and %.0f um2 now" \
    $floorplan $target_utilization $final [$property getValue] $cell_area]
}
