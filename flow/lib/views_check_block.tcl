set views $::env(BLOCK_BUILD)/views
set top $::env(DESIGN_TOP)

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
  error "views: $top.lef holds no block $top"
}
if {![llength [$master getObstructions]]} {
  error "views: $top.lef has no obstructions"
}

# The chip joins the block's grid on its TopMetal1 straps.
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signals $name
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
  dict set supplies $name $straps
}
foreach net {VDD VSS} {
  if {![dict exists $supplies $net] || [dict get $supplies $net] == 0} {
    error "views: $top.lef has no $net pin on TopMetal1"
  }
}
puts "views: $top.lef has [llength $signals] signal pins, VDD on [dict get $supplies VDD] and VSS on [dict get $supplies VSS] TopMetal1 shapes"

# TIMING MODELS
# Each corner's model goes to a corner of its own, and the block is instantiated in a test
# top whose ports are the abstract's pins.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${top}_$corner.lib
}
foreach corner $corners {
  foreach name $signals {
    if {![llength [get_lib_pins -quiet ${top}_$corner/$top/$name]]} {
      error "views: ${top}_$corner.lib has no pin $name"
    }
  }
}

set buses {}
set scalars {}
foreach name $signals {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $name
  }
}
set directions {INPUT input OUTPUT output INOUT inout}
set declarations {}
foreach name $scalars {
  lappend declarations "  [dict get $directions [[$master findMTerm $name] getIoType]] $name;"
}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  set direction [dict get $directions [[$master findMTerm "$bus\[[lindex $bits 0]\]"] getIoType]]
  lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
}
set names [concat $scalars [dict keys $buses]]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set test_top $::env(BLOCK_BUILD)/views_top.v
set handle [open $test_top w]
puts $handle "module views_top ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $test_top
link_design views_top

# ONE ARC EACH WAY
# A hit input's setup and the event stream's clock-to-output, at every corner. Both must
# fall from slow to typ to fast. A fast model written with the slow delays fails that, and so
# does a model whose arc is missing, for which the timer takes the slow model's arc instead.
# The clock is propagated, because with an ideal clock the timer takes the block's insertion
# delay off the clock-to-output.
create_clock -name core_clk -period 8.8496 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports hit0_valid]
set_output_delay 0 -clock core_clk [get_ports evt_valid]
set figures {}
foreach corner $corners {
  foreach {option port figure} {-from hit0_valid data_required_time -to evt_valid data_arrival_time} {
    set ends [find_timing_paths -corner $corner -path_delay max $option [get_ports $port]]
    if {![llength $ends]} {
      error "views: ${top}_$corner.lib times no path $option $port"
    }
    dict set figures $port $corner [sta::time_sta_ui [[lindex $ends 0] $figure]]
    report_checks -corner $corner -path_delay max $option [get_ports $port] -format full_clock_expanded -digits 3
  }
}
dict for {port times} $figures {
  set summary [join [lmap corner $corners {format "%s %.3f ns" $corner [dict get $times $corner]}] {, }]
  if {!([dict get $times fast] < [dict get $times typ] && [dict get $times typ] < [dict get $times slow])} {
    error "views: the arc of $port does not fall from slow to typ to fast ($summary)"
  }
  puts "views: the models time $port at $summary"
}
