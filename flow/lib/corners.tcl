# SLACK BY CORNER
# Setup binds at the slow corner, but hold binds at both: the SRAM inputs need their hold at
# the slow corner, the flop-to-flop paths at the fast one. Each corner's worst slack goes to
# its own report, with the worst path of each group behind it.
proc report_corners {name} {
  set report $::env(BLOCK_BUILD)/${name}_corners.rpt
  set handle [open $report w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set line [format "%s_%s_wns_ns %.3f tns_ns %.1f" $check $corner $slack $total]
      puts $handle $line
      puts $line
    }
  }
  close $handle
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
  }
}
