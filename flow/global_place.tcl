source flow/setup.tcl
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)

# Every switching port gets a buffer of its own. The synthesis buffer trees stay: without
# them the resizer rebuilds nets of thousands of loads (resets, register slice enables) as
# long chains and stalls inside the timing-driven placer.
buffer_ports

# buffer_ports skips inputs under case analysis
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name input_$port
}

# the scan ties are already one for each group of flops
set scan_ties [get_cells scan_tie_*]
set_dont_touch $scan_ties
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
unset_dont_touch $scan_ties
global_connect

# The block-line slice halves the run from the vertex buffers to the AXI master, so its
# registers are held to the middle of the die.
set block [ord::get_db_block]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block block_slice]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {[$core xMin] + int(0.4 * [$core dx])}] [expr {[$core yMin] + int(0.25 * [$core dy])}] \
  [expr {[$core xMin] + int(0.6 * [$core dx])}] [expr {[$core yMin] + int(0.75 * [$core dy])}]
set group [odb::dbGroup_create $region block_slice]
foreach inst [$block getInsts] {
  if {[string match block_slice.* [$inst getName]] || [string match block_slice/* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "no block_slice cells to hold in the middle of the die"
}
puts "block_slice: [llength [$group getInsts]] cells held in the middle of the die"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUT_DB)
