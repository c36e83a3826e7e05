source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source flow/repair_sequence.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
global_connect
write_db $::env(OUT_DB)
source flow/route_report.tcl
