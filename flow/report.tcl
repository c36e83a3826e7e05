# placed cells, area and timing for the summary
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cells 0
set slvt 0
set macros 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set scene [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]

set summary [open $::env(REPORT_DIR)/place_summary.txt w]
puts $summary [format "placed cells (taps and fill excluded)  %d" $cells]
puts $summary [format "macros                                 %d" $macros]
puts $summary [format "taps                                   %d" $taps]
puts $summary [format "cell area                              %.1f um2" $cell_area]
puts $summary [format "core                                   %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization (cells, taps, macros)      %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share of cells                    %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "WNS at the slow corner                 %.1f ps" [expr {min(0.0, $wns)}]]
puts $summary [format "worst slack at the slow corner         %.1f ps" $wns]
puts $summary [format "TNS at the slow corner                 %.1f ps" $tns]
close $summary

report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $::env(REPORT_DIR)/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/place_electrical.txt
