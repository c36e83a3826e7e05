source flow/setup.tcl

detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -save_guide_updates -verbose 1
check_antennas
write_db $::env(OUT_DB)
