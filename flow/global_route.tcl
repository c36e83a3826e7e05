source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# M1 carries only the cells' pins. The M7 reserve is already a routing blockage.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Routed wires are longer than the placement estimate, so setup and hold are repaired again
# on the global routes, and only the nets that the repair touched are routed anew.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# the kit's LEF carries no antenna rules, so this reports and repairs nothing on ASAP7
check_antennas

global_connect
write_db $::env(OUT_DB)
source flow/route_report.tcl
