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

# MISSES
# Slew and capacitance violators, hold at both corners and setup at the slow one, on the
# parasitics as read.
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

proc write_misses {name misses} {
  set handle [open $::env(BLOCK_BUILD)/${name}_misses.txt w]
  puts $handle $misses
  close $handle
}

proc read_misses {name} {
  set handle [open $::env(BLOCK_BUILD)/${name}_misses.txt]
  set misses [string trim [read $handle]]
  close $handle
  return $misses
}

# A result is judged first by its number of failing items (violators, antenna nets, and
# hold or setup below zero), then by the sum of its negative slacks, then by its worst setup.
proc misses_score {misses} {
  set hold [expr {min([dict get $misses hold_slow], [dict get $misses hold_fast])}]
  set setup [dict get $misses setup_slow]
  set items [expr {[dict get $misses electrical_slow] + [dict get $misses electrical_fast] + [dict get $misses antennas] + ($hold < 0) + ($setup < 0)}]
  return [list $items [expr {min(0.0, $hold) + min(0.0, $setup)}] $setup]
}

proc better_than {misses reference} {
  lassign [misses_score $misses] items negative setup
  lassign [misses_score $reference] reference_items reference_negative reference_setup
  if {$items != $reference_items} {
    return [expr {$items < $reference_items}]
  }
  if {abs($negative - $reference_negative) > 0.001} {
    return [expr {$negative > $reference_negative}]
  }
  return [expr {$setup > $reference_setup + 0.001}]
}

# CAPACITANCE ON THE EXTRACTED WIRES
# Every output over the given fraction of its limit at the slow corner is sized up where a
# larger cell of its kind exists, and is otherwise followed by a buffer at the pin, which
# leaves the driver a short stub.
proc repair_extracted_capacitance {fraction} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -scenes slow -max_capacitance -max_count 500 -verbose -digits 4
  set text [sta::redirect_string_end]
  set sized 0
  set buffered 0
  foreach {- name limit capacitance} [regexp -all -inline {Pin (\S+) \S+ \(corner slow\)\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text] {
    if {$capacitance < $fraction * $limit} {
      continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
      foreach candidate {2 4 8 16} {
        set candidate_name $family$candidate
        if {$candidate > $size && [[ord::get_db] findMaster $candidate_name] ne "NULL" \
            && $candidate_name ni $::env(DONT_USE_CELLS)} {
          set larger $candidate_name
          break
        }
      }
    }
    if {$larger ne "" && ![[$inst getMaster] isBlock]} {
      puts [format "capacitance: %s %.4f of %.4f pF, %s to %s" $name $capacitance $limit $master $larger]
      replace_cell [get_cells [get_full_name [$pin instance]]] $larger
      incr sized
      continue
    }
    puts [format "capacitance: %s %.4f of %.4f pF, buffered at the pin" $name $capacitance $limit]
    set net [$iterm getNet]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set buffer_name [string map {\\ "" [ _ ] "" . _ / _} $name]_buffer
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "capacitance: $sized outputs sized up and $buffered buffered on the extracted wires"
}
