set summary [open $::env(REPORT_DIR)/$::env(STAGE)_summary.txt w]
foreach scene_name {slow fast} {
  set scene [sta::find_scene $scene_name]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-5s %-5s worst slack %8.1f ps  TNS %10.1f ps" $scene_name \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $::env(REPORT_DIR)/$::env(STAGE)_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $::env(REPORT_DIR)/$::env(STAGE)_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/$::env(STAGE)_electrical.txt
report_clock_skew -digits 1 > $::env(REPORT_DIR)/$::env(STAGE)_skew.txt
