source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/postroute_lib.tcl

# ROUTED START
load_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
read_extracted route
report_corners route
set antennas [check_antennas]
set best route
set best_misses [count_misses route]
dict set best_misses antennas $antennas
write_misses route $best_misses
puts "postroute: route $best_misses"

# REPAIR ROUNDS
# Each round runs in a session of its own on the best database so far and its extraction,
# and is kept only if it ends better than it started. Since a round repeats exactly from the
# same start, the rounds stop at the first one that is not kept, and once slew, capacitance,
# antennas, hold and setup are all met.
file delete $::env(BLOCK_BUILD)/postroute_check.rpt
for {set round 1} {$round <= 3} {incr round} {
  if {[lindex [misses_score $best_misses] 0] == 0} {
    break
  }
  exec -ignorestderr env POSTROUTE_START=$best POSTROUTE_ROUND=$round \
    openroad -no_init -threads [ord::thread_count] -exit \
    -log $::env(BLOCK_BUILD)/postroute_$round.log flow/lib/postroute_round.tcl >& $::env(BLOCK_BUILD)/postroute_$round.out
  set misses [read_misses postroute_$round]
  set kept [better_than $misses $best_misses]
  set line "round $round from $best: $misses, [expr {$kept ? "kept" : "not kept, its start stays"}]"
  puts "postroute: $line"
  set handle [open $::env(BLOCK_BUILD)/postroute_check.rpt a]
  puts $handle $line
  close $handle
  if {!$kept} {
    break
  }
  set best postroute_$round
  set best_misses $misses
}

# BEST ROUND
# The stage's database, parasitics and reports are those of the best result.
puts "postroute: $best taken, $best_misses"
foreach suffix {.odb _slow.spef _fast.spef _corners.rpt .rpt} {
  if {[file exists $::env(BLOCK_BUILD)/$best$suffix]} {
    file copy -force $::env(BLOCK_BUILD)/$best$suffix $::env(BLOCK_BUILD)/postroute$suffix.partial
  }
}
foreach suffix {_slow.spef _fast.spef _corners.rpt .rpt .odb} {
  if {[file exists $::env(BLOCK_BUILD)/postroute$suffix.partial]} {
    file rename -force $::env(BLOCK_BUILD)/postroute$suffix.partial $::env(BLOCK_BUILD)/postroute$suffix
  }
}
