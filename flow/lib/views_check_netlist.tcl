source flow/lib/platform.tcl
source flow/lib/checks.tcl

set views $::env(BLOCK_BUILD)/views
set top $::env(DESIGN_TOP)

# NETLIST
# The netlist is linked against the kit's cells, and its ports must be those of the abstract.
read_physical_views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set handle [open $views/$top.lef]
set pins [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]]
close $handle
set abstract_ports {}
foreach {line name} $pins {
  if {$name ni {VDD VSS}} {
    lappend abstract_ports $name
  }
}
if {[lsort $ports] ne [lsort $abstract_ports]} {
  error "views: the netlist's [llength $ports] ports differ from the abstract's [llength $abstract_ports] signal pins"
}
set instances [llength [$block getInsts]]
if {$instances == 0} {
  error "views: $top.v holds no instances"
}
puts "views: $top.v linked, $instances instances, [llength $ports] ports"

# SUPPLY NETLIST
# OpenSTA does not read supply pins, so the supply netlist is checked as text. Every
# instance must reach VDD and VSS.
set handle [open $views/${top}_power.v]
set text [read $handle]
close $handle
foreach net {VDD VSS} {
  set connections [regexp -all "\\.(\\\\$net! |$net)\\($net\\)" $text]
  if {$connections != $instances || ![regexp "\n *inout $net;" $text]} {
    error "views: ${top}_power.v has $connections of $instances instances on $net"
  }
}
puts "views: ${top}_power.v has every instance on VDD and VSS"

# PARASITICS
# Every net with a load must be annotated. The unused outputs of the pointer tables drive
# nets without loads or wires, which the SPEF leaves out. Each SPEF is read under a name of
# its own, because a second read into the same parasitics keeps what the first annotated.
foreach corner {slow typ fast} {
  read_spef -name $corner $views/${top}_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
      puts "views: $name drives a net without parasitics"
      incr missing
    }
  }
  if {$missing || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "views: ${top}_$corner.spef leaves loaded nets of $top.v unannotated"
  }
  puts "views: ${top}_$corner.spef annotates every loaded net"
}

# CONSTRAINTS
# The written SDC must read cleanly against the netlist and carry the period it was built for.
read_constraints $views/$top.sdc func
set period [get_property [get_clocks core_clk] period]
set expected 8.8496
if {[info exists ::env(CORE_PERIOD)]} {
  set expected $::env(CORE_PERIOD)
}
if {abs($period - $expected) > 1e-4} {
  error "views: $top.sdc clocks core_clk at $period ns, not $expected ns"
}
puts "views: $top.sdc reads cleanly, core_clk at $period ns"
