source flow/lib/platform.tcl
source flow/lib/checks.tcl

set views $::env(BLOCK_BUILD)/views
set top $::env(DESIGN_TOP)

# SHIFT MODE CONSTRAINTS
# The written SDC must read cleanly against the netlist, with both clocks at 40 ns and both
# test pins held at 1.
read_physical_views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_constraints $views/${top}_shift.sdc shift

foreach clock {core_clk reg_clk} {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - 40.0) > 1e-4} {
    error "views: ${top}_shift.sdc clocks $clock at $period ns, not 40 ns"
  }
}
set handle [open $views/${top}_shift.sdc]
set text [read $handle]
close $handle
foreach port {test_mode scan_en} {
  if {![regexp "set_case_analysis 1 \\\[get_ports \\\{?$port\\\}?\\\]" $text]} {
    error "views: ${top}_shift.sdc does not hold $port at 1"
  }
}
puts "views: ${top}_shift.sdc reads cleanly, both clocks at 40 ns, test_mode and scan_en at 1"
