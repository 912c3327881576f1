source flow/lib/platform.tcl
source flow/lib/checks.tcl

# The global-route estimate of the worst setup endpoints, under the platform's layer values
# and under the fitted ones, is compared with their slack on the extracted route. The check
# fails when the mean difference under the layer values given (flow/lib/layer_rc.tcl unless
# FIT_CHECK_LAYER_RC names another file) is over the limit.
set count 100
set limit 0.1
set layer_rc flow/lib/layer_rc.tcl
if {[info exists ::env(FIT_CHECK_LAYER_RC)]} {
  set layer_rc $::env(FIT_CHECK_LAYER_RC)
}
set extracted_file $::env(BLOCK_BUILD)/fit_rc_extracted.txt

proc worst_endpoints {count} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
      -group_path_count $count -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $slacks $pin]} {
      dict set slacks $pin [get_property $path_end slack]
    }
  }
  return [lrange $slacks 0 [expr {2 * $count - 1}]]
}

proc endpoint_slack {pin} {
  set path_end [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $pin]]
  return [get_property $path_end slack]
}

# EXTRACTED SLACK
# The routed stage is timed in a session of its own, on the corner SPEF files of the
# extraction, as the post-route rounds read them.
if {[info exists ::env(FIT_CHECK_PART)] && $::env(FIT_CHECK_PART) eq "extracted"} {
  load_stage route
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE) flow
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BLOCK_BUILD)/route_$corner.spef
  }
  set handle [open $extracted_file w]
  dict for {pin slack} [worst_endpoints $count] {
    puts $handle "$pin $slack"
  }
  close $handle
  exit
}

file delete $extracted_file
exec -ignorestderr env FIT_CHECK_PART=extracted openroad -no_init -threads [ord::thread_count] -exit \
  -log $::env(BLOCK_BUILD)/fit_rc_extracted.log flow/lib/fit_rc_check.tcl > /dev/null
set extracted {}
set handle [open $extracted_file r]
foreach line [split [string trim [read $handle]] \n] {
  dict set extracted {*}$line
}
close $handle
if {[dict size $extracted] != $count} {
  error "fit check: [dict size $extracted] endpoints timed on the extraction, not $count"
}

# GLOBAL ROUTE
# The stage's route is made again with the settings of flow/lib/groute.tcl, since the
# estimate needs the router's own segments in memory.
load_stage groute
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) flow
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BLOCK_BUILD)/fit_rc_congestion.rpt

# ESTIMATES
# The platform's values are read from the kit, so that the comparison stands once the
# flow reads the fitted ones.
set estimates {}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
dict for {pin slack} $extracted {
  dict set estimates platform $pin [endpoint_slack $pin]
}
source $layer_rc
estimate_parasitics -global_routing
dict for {pin slack} $extracted {
  dict set estimates fitted $pin [endpoint_slack $pin]
}

# RESIDUALS
# A difference is the estimated slack less the extracted one, so a positive mean is an
# estimate that reads better than the routed layout.
set handle [open $::env(BLOCK_BUILD)/fit_rc_check.rpt w]
puts $handle [format "%-60s %10s %10s %10s" endpoint extracted setRC.tcl [file tail $layer_rc]]
dict for {pin slack} $extracted {
  puts $handle [format "%-60s %10.3f %10.3f %10.3f" $pin $slack [dict get $estimates platform $pin] [dict get $estimates fitted $pin]]
}
set summary {}
foreach values {platform fitted} {
  set sum 0.0
  set absolute 0.0
  set worst 0.0
  set worst_pin {}
  dict for {pin slack} $extracted {
    set difference [expr {[dict get $estimates $values $pin] - $slack}]
    set sum [expr {$sum + $difference}]
    set absolute [expr {$absolute + abs($difference)}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_pin $pin
    }
  }
  dict set summary $values [expr {$absolute / $count}]
  set origin [expr {$values eq "platform" ? "setRC.tcl" : $layer_rc}]
  set line [format "fit check: %s, mean difference %+.3f ns, mean absolute %.3f ns, worst %+.3f ns at %s" \
    $origin [expr {$sum / $count}] [expr {$absolute / $count}] $worst $worst_pin]
  puts $handle $line
  puts $line
}
close $handle

if {[dict get $summary fitted] > $limit} {
  error [format "fit check: mean absolute difference %.3f ns under %s is over %.3f ns" [dict get $summary fitted] $layer_rc $limit]
}
puts [format "fit check: mean absolute difference under %s within %.3f ns" $layer_rc $limit]
