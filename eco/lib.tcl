# PARASITICS BY CORNER
# As in the flow's extraction stage, the kit's nominal rules with 12% more capacitance at
# the slow corner and 12% less at the fast one.
proc extract_corners {name} {
  set spef $::env(BLOCK_BUILD)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $::env(BLOCK_BUILD)/${name}_$corner.spef
  }
  file delete $spef
}

proc read_corners {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_BUILD)/${name}_$corner.spef
  }
}

# ROUND START
# The database of the round before, its parasitics, and the ECO period from CORE_PERIOD.
proc load_round {odb parasitics} {
  read_db $odb
  read_timing_views
  set_design_rules
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) flow
  read_corners $parasitics
}

# CELL RECORD
# Every instance but fill, with its master, origin and orientation.
proc cell_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

proc write_cells {cells file} {
  set handle [open $file w]
  dict for {name cell} $cells {
    puts $handle [list $name {*}$cell]
  }
  close $handle
}

proc read_cells {file} {
  set cells {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $cells
}

# A resized cell that also moved counts in both columns.
proc count_changes {before after} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict incr counts resized
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      dict incr counts moved
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  dict set counts touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
  return $counts
}

# CHANGE REPORT
# Counts against the round's own start and against the 113 MHz database. The limit is 4% of
# the 113 MHz database's instances.
proc report_changes {name round_start eco_start} {
  set cells [cell_record]
  set limit [expr {int(0.04 * [dict size $eco_start])}]
  set report $::env(BLOCK_BUILD)/${name}_changes.rpt
  set handle [open $report w]
  foreach {scope before} [list round $round_start eco $eco_start] {
    set counts [count_changes $before $cells]
    dict for {key value} $counts {
      puts $handle [format "%s_cells_%s %d" $scope $key $value]
    }
  }
  set touched [dict get $counts touched]
  puts $handle [format "placed_cells %d" [dict size $eco_start]]
  puts $handle [format "touched_fraction %.4f" [expr {double($touched) / [dict size $eco_start]}]]
  close $handle
  puts [exec cat $report]
  if {$touched > $limit} {
    error "eco: $touched instances touched, over the limit of $limit"
  }
}

# NET RECORD
# The pins of each signal and clock net, with their cells' masters and places.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc net_record {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# SIZING ON THE FAILING PATHS
# In each pass, every path under the margin has the cell of its longest stage sized one step up,
# where a larger cell of its kind exists. Flip-flops, clock gates and macros keep their size, and
# a cell is sized once in a pass. No buffer is added, because the resizer cannot rebuffer a net
# with extracted parasitics (RSZ-0075).
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
    return ""
  }
  foreach candidate {2 4 8 16} {
    set name $family$candidate
    if {$candidate > $size && [[ord::get_db] findMaster $name] ne "NULL" && $name ni $::env(DONT_USE_CELLS)} {
      return $name
    }
  }
  return ""
}

proc longest_stage {path skip} {
  set block [ord::get_db_block]
  set best ""
  set best_delay 0.0
  set last 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
      set name [get_full_name [$pin instance]]
      set inst [$block findInst $name]
      set delay [expr {$arrival - $last}]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![dict exists $skip $name]} {
        set master [[$inst getMaster] getName]
        if {![string match *dff* $master] && ![string match *slgcp* $master] \
            && [larger_master $master] ne "" && $delay > $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
    }
    set last $arrival
  }
  return [list $best $best_delay]
}

proc size_up_paths {margin passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
      lassign [longest_stage $path $sized] name delay
      if {$name eq ""} {
        continue
      }
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set larger [larger_master $master]
      puts [format "size: pass %d, %s %s to %s, stage %.3f ns on a path of %.3f ns" \
        $pass $name $master $larger $delay [get_property $path slack]]
      replace_cell [get_cells $name] $larger
      dict set sized $name $larger
    }
    puts [format "size: pass %d sized %d cells, worst setup slack %.3f ns" \
      $pass [dict size $sized] [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {[dict size $sized] == 0} {
      break
    }
  }
}

# PLACEMENT OF THE CHANGED CELLS
# Cells that kept their master and place are locked while the detailed placer runs, so that
# only new and resized cells move. Only new cells join a bank fence. A cell of the start that
# joined one would stand outside its fence (clock delay cells beside a bank front do), and
# moving it in would change the frozen clock tree.
proc place_changed {before} {
  set block [ord::get_db_block]
  set ungrouped {}
  set origins {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL"} {
      dict set ungrouped $inst 1
    }
    dict set origins $inst [$inst getOrigin]
  }
  # join_fences also draws its members inside their fence, so a cell of the start that it
  # moved goes back to where it was.
  join_fences [expr {20 * [$block getDbUnitsPerMicron]}]
  set restored 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      continue
    }
    if {[dict exists $ungrouped $inst] && [$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    if {[dict exists $origins $inst] && [$inst getOrigin] ne [dict get $origins $inst]} {
      $inst setOrigin {*}[dict get $origins $inst]
      incr restored
    }
  }
  puts "eco: $restored cells of the start put back after the fence step"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    set cell [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {$cell eq [dict get $before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells held in place"
  check_placement -verbose
}

# ROUTING OF THE CHANGED NETS
# Every net whose pins changed or moved loses its wires, so that the router takes it again.
# One round of antenna diodes follows. The antenna nets that the flow left open are not the
# ECO's, and every further round costs a full pass of the router.
proc route_changed {name before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  puts "eco: $count nets to route again"
  global_route -end_incremental

  set route_args [list -verbose 1 -output_drc $::env(BLOCK_BUILD)/${name}_drc.rpt]
  detailed_route {*}$route_args
  repair_routed_antennas 1 $route_args
  check_antennas -report_file $::env(BLOCK_BUILD)/${name}_antennas.rpt
}

# FILL, VIEWS AND TIMING
# The views are written before extraction, which drops the router's patches from the
# database.
proc finish_round {name round_start eco_start} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supplies
  check_grid
  check_macros

  save_stage $name
  write_def $::env(BLOCK_BUILD)/$name.def
  write_verilog $::env(BLOCK_BUILD)/$name.v

  extract_corners $name
  read_corners $name
  report_corners $name
  report_changes $name $round_start $eco_start
}

# ROUND RESULT
# A round is taken only if it ends better than it started: no worse in hold at either corner,
# and a better worst setup slack, or the same one with less total negative slack. Otherwise
# its database, views and parasitics are replaced by its start's, so that the next round
# starts where this one did.
proc corner_slacks {name} {
  set slacks {}
  set handle [open $::env(BLOCK_BUILD)/${name}_corners.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+)_wns_ns (\S+) tns_ns (\S+)$} $line -> check wns tns]} {
      dict set slacks $check [list $wns $tns]
    }
  }
  close $handle
  foreach check {setup_slow hold_slow hold_fast} {
    if {![dict exists $slacks $check]} {
      error "eco: no $check slack in ${name}_corners.rpt"
    }
  }
  return $slacks
}

proc take_round {name start start_files} {
  set result [corner_slacks $name]
  set before [corner_slacks $start]
  set taken 1
  foreach check {hold_slow hold_fast} {
    if {min(0.0, [lindex [dict get $result $check] 0]) < min(0.0, [lindex [dict get $before $check] 0]) - 0.001} {
      set taken 0
    }
  }
  lassign [dict get $result setup_slow] wns tns
  lassign [dict get $before setup_slow] start_wns start_tns
  if {$wns < $start_wns - 0.001 || (abs($wns - $start_wns) <= 0.001 && $tns <= $start_tns)} {
    set taken 0
  }
  set line [format "eco: %s setup %.3f ns (tns %.1f) against %.3f ns (tns %.1f) at its start, %s" \
    $name $wns $tns $start_wns $start_tns [expr {$taken ? "taken" : "not taken, its start stays"}]]
  puts $line
  set handle [open $::env(BLOCK_BUILD)/${name}_changes.rpt a]
  puts $handle "round_taken $taken"
  close $handle
  # The copies take the present time, since file copy keeps the start's older one and make
  # would then run the round again.
  if {!$taken} {
    dict for {suffix file} $start_files {
      file copy -force $file $::env(BLOCK_BUILD)/$name$suffix
      file mtime $::env(BLOCK_BUILD)/$name$suffix [clock seconds]
    }
    file copy -force $::env(BLOCK_BUILD)/${start}_corners.rpt $::env(BLOCK_BUILD)/${name}_corners.rpt
  }
}

# The views of a round's start, by suffix.
proc start_files {start} {
  set build $::env(BLOCK_BUILD)
  if {$start eq "start"} {
    set base [file rootname $::env(ECO_START)]
    return [dict create .odb $::env(ECO_START) .def $base.def .v $base.v \
      _slow.spef $build/start_slow.spef _fast.spef $build/start_fast.spef]
  }
  return [dict create .odb $build/$start.odb .def $build/$start.def .v $build/$start.v \
    _slow.spef $build/${start}_slow.spef _fast.spef $build/${start}_fast.spef]
}
