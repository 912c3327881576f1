# Usage: BLOCK_BUILD=<build folder> openroad -no_init -exit scripts/derate_middle.tcl, with the
# flow's environment (make's exports), then scripts/derate_middle.py on its output.
# The worst setup paths across the middle of the strip, from registers within 150 um of the
# core's center on one side to those on the other, with their clock paths expanded.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BLOCK_BUILD)/final_$corner.spef
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west {}
set east {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter is_clock] {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  if {abs($x - $middle) < 150 * $dbu} {
    if {$x < $middle} {
      lappend west [$pin instance]
    } else {
      lappend east [$pin instance]
    }
  }
}
puts "flops within 150 um: [llength $west] west, [llength $east] east"
foreach {from to} [list $west $east $east $west] {
  report_checks -path_delay max -corner slow -from $from -to $to -group_path_count 300 \
    -format full_clock_expanded -digits 3
}
