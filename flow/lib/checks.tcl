# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the warnings are caught and
# turned into an error.
proc read_constraints {sdc mode} {
  set ::env(SDC_MODE) $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "constraints: $result"
  }
  set faults [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $faults]} {
    error "constraints: $sdc does not read cleanly in mode $mode"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup found unclocked registers, unconstrained endpoints or loops"
  }
}

# MACROS
# Each macro must be fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "macros: none found"
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "macros: $faults illegal placements"
  }
}

# SUPPLIES
# Every supply pin of every instance must be on a supply net of its own kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "supplies: $faults supply pins unconnected"
  }
}

proc check_grid {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} result] || !$result} {
      error "supplies: the $net grid is open or leaves instances unconnected"
    }
  }
}

# REPORTS
# Setup binds at the slow corner and hold at the fast one.
proc report_stage {name} {
  set report $::env(BLOCK_BUILD)/$name.rpt
  set handle [open $report w]
  puts $handle [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
  report_design_area >> $report
  puts [exec head -3 $report]
}
