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
# flops and the gates that feed only them are held to a narrow box in the middle of the die.
# The placer keeps every other cell out of the box, so it is sized to the group.
set block [ord::get_db_block]
set core [$block getCoreArea]
set group_insts {}
foreach inst [$block getInsts] {
  if {[string match block_slice.* [$inst getName]] || [string match block_slice/* [$inst getName]]} {
    dict set group_insts [$inst getName] $inst
  }
}
if {[dict size $group_insts] == 0} {
  error "no block_slice cells to hold in the middle of the die"
}
foreach flop [dict values $group_insts] {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $group_insts [$driver getName]]
        || [[$driver getMaster] isBlock] || [string match *DFF* [[$driver getMaster] getName]]} {
      continue
    }
    set only_slice 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $group_insts [[$load getInst] getName]]} {
        set only_slice 0
      }
    }
    if {$only_slice} {
      dict set group_insts [$driver getName] $driver
    }
  }
}
set region [odb::dbRegion_create $block block_slice]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {[$core xMin] + int(0.55 * [$core dx])}] [expr {[$core yMin] + int(0.3 * [$core dy])}] \
  [expr {[$core xMin] + int(0.6 * [$core dx])}] [expr {[$core yMin] + int(0.7 * [$core dy])}]
set group [odb::dbGroup_create $region block_slice]
set area 0.0
foreach inst [dict values $group_insts] {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "block_slice: %d cells, %.1f um2, held in the middle of the die" [dict size $group_insts] $area]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUT_DB)
