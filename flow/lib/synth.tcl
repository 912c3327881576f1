yosys -import

# SETTINGS FROM MAKE
set top $::env(DESIGN_TOP)
set out_dir $::env(BLOCK_BUILD)
set map_lib $::env(SYNTH_LIBERTY)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# LIBRARIES
# Cells and macros are read as boxes first, so the clock gates that the RTL instantiates
# resolve to the kit's cell.
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBERTY)
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -G $assignment
}
read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Modules kept as such give their cells hierarchical names, which the floorplan's fences use.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module*
}

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
synth -top $top -run fine:
chformal -remove
opt -purge

# Registers are named after their outputs, so the layout keeps the RTL's register names.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# MAPPING
dfflibmap -liberty $map_lib {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

# The delay-oriented script gives faster logic on this kit than the default one.
abc -script $::env(ABC_SCRIPT) -liberty $map_lib {*}$dont_use \
  -constr $out_dir/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CHECKS AND OUTPUT
tee -o $out_dir/synth_check.rpt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# CELL COUNT
# Counted on a flat copy, since the kept modules hold cells of their own.
setattr -mod -unset keep_hierarchy
flatten
tee -q -o $out_dir/synth_stat.json stat -json -liberty $map_lib t:sg13g2_*
package require json
set handle [open $out_dir/synth_stat.json]
set stat [dict get [json::json2dict [read $handle]] modules \\$top]
close $handle
set total 0
set logic 0
set flops 0
dict for {cell count} [dict get $stat num_cells_by_type] {
  incr total $count
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
    incr logic $count
  }
  if {[regexp {^sg13g2_s?df} $cell]} {
    incr flops $count
  }
}
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]

set report [open $out_dir/synth_cells.rpt w]
puts $report [format "%-16s %s" parameters [expr {[llength $::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : "RTL defaults"}]]
puts $report [format "%-16s %d" cells $total]
puts $report [format "%-16s %d" logic_cells $logic]
puts $report [format "%-16s %d" flops $flops]
puts $report [format "%-16s %d" macros $macros]
puts $report [format "%-16s %.1f" cell_area_um2 [dict get $stat area]]
close $report
puts [exec cat $out_dir/synth_cells.rpt]
