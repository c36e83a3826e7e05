# global route of a placement, for its congestion only
source flow/setup.tcl
set block [ord::get_db_block]

set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

set resolution [expr {[[$block getDieArea] dy] / double($dbu) / 900.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(REPORT_DIR)/congestion.png
