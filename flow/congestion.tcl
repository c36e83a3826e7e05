# global route of a placement, for its congestion only
source flow/setup.tcl

set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
# The clock nets are left out, since they have no tree yet. Two rounds of rip-up show where
# the overflow sits, which is all this run is for.
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations 2 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

