# Hold repair around the last mends (flow/mend_moves.tcl), then routing of the nets that
# they and the repair changed, on the routed block's parasitics from before the mends.
source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
source flow/eco_reroute.tcl

# cells and net pins of the database before the mends
set before [odb::dbDatabase_create]
odb::read_db $before $::env(BEFORE_DB)
set before_block [[$before getChip] getBlock]
set cells_before [cell_state $before_block]
set pins_before [net_pins $before_block]
odb::dbDatabase_destroy $before

read_guides $::env(GUIDES)
global_route -start_incremental

# Hold on the paths through the moved registers, with every other endpoint's margin, is
# repaired with the moved and new nets on placement estimates. Scan enable is left free, as in
# the flow's other repairs, so that the shift paths are repaired too.
puts "hold before repair:"
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min
report_worst_slack -max

# Only new and resized cells may move, so the rest of the routing stands.
place_changed_cells $block $cells_before
set counts [unroute_changed_nets $block $cells_before $pins_before]
set report [open $::env(REPORT_DIR)/$::env(STAGE)_changes.txt w]
write_changes $report $counts
close $report
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_mend.rpt
write_guides [file rootname $::env(OUT_DB)].guide

# Untouched nets keep their wires. The router works out pin access again around the new
# cells, and a kept wire that ends on a point that no longer serves its pin stops it
# (DRT-1231); the block is then routed again whole, each net on the guides that it has.
if {[catch {detailed_route -output_drc $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt -save_guide_updates -verbose 1} failure]} {
  puts "incremental route stopped: $failure"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  puts "wires destroyed on $destroyed nets"
  detailed_route -output_drc $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt -save_guide_updates -verbose 1
}
check_antennas
write_db $::env(OUT_DB)
