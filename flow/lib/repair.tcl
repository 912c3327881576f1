# BUFFER CHAINS
# repair_timing can string long chains of rebuffer cells, each driving only the next, onto a
# side path, and then fail on that path. Every chain of at least the given length is taken
# out again. remove_buffers gets the names written out, since with an empty list it strips
# every buffer in the design, the clock tree too.
proc remove_buffer_chains {length} {
  set block [ord::get_db_block]
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && ![llength [[$output getNet] getBTerms]] && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next $inst [lindex $loads 0]
      dict set previous [lindex $loads 0] $inst
    }
  }

  set names {}
  set chains 0
  dict for {inst load} $next {
    if {[dict exists $previous $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      incr chains
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  puts "repair: [llength $names] buffers in $chains chains of $length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# ANTENNA DIODES
# repair_antennas legalizes its diodes outside the bank fences, where they no longer guard
# the bank-front gates that they were placed for, and the router's longer Metal3 then breaks
# the rule at those gates. A diode joins the fence of the nearest gate on its net when it
# stands within reach of that fence. The nets of the diodes that joined are returned.
proc join_diodes {master reach} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [[$gate getMaster] getName] eq $master || [[$gate getMaster] isBlock]} {
        continue
      }
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $gate
        set best $distance
      }
    }
    if {$nearest eq "" || [$nearest getGroup] eq "NULL"} {
      continue
    }
    # A diode that joins a fence is drawn inside it first, since a member that starts outside
    # its fence stops the detailed placer (DPL-0017).
    set group [$nearest getGroup]
    set master [$inst getMaster]
    foreach box [[$group getRegion] getBoundaries] {
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        $group addInst $inst
        $inst setLocation [expr {max([$box xMin], min([$box xMax] - [$master getWidth], $x))}] \
          [expr {max([$box yMin], min([$box yMax] - [$master getHeight], $y))}]
        lappend nets $net
        break
      }
    }
  }
  puts "fences: [llength $nets] antenna diodes joined a bank front"
  return [lsort -unique $nets]
}

# ANTENNAS AFTER DETAILED ROUTING
# A diode added to a routed net is joined to the old wire wherever the router finds it
# nearest, often on the long Metal3 or Metal5 run of a lane, which leaves the gate as it
# was. Every net that gets a diode is therefore routed again from the start on its repaired
# global route. The new route can break the rule at another gate of the lane, so the rounds
# go on while any net breaks it, up to the given number.
proc repair_routed_antennas {rounds route_args} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set count [check_antennas]
  for {set round 1} {$round <= $rounds && $count} {incr round} {
    set diodes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        dict set diodes $inst 1
      }
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_route -start_incremental
    set nets [join_diodes sg13g2_antennanp $reach]
    detailed_placement
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $diodes $inst]} {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "antennas: [llength $nets] nets to route again in round $round"
    global_route -end_incremental
    detailed_route {*}$route_args
    set count [check_antennas]
  }
  return $count
}
