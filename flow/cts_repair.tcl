source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Scan enable is left free, so that the shift paths from QN to SI get hold repair as well.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
global_connect
write_db $::env(OUT_DB)
source flow/route_report.tcl
