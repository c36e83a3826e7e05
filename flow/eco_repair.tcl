source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The routed block's parasitics come from a session of their own, since extraction drops
# the router's patches from the wires that this stage keeps.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/$::env(STAGE)_electrical_before.txt

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set cells_before [cell_state $block]
set pins_before [net_pins $block]

global_route -start_incremental
source flow/repair_sequence.tcl

# Only new and resized cells may move, so the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed, or whose cells moved or changed size, are routed again
set cells_after [cell_state $block]
set changed_cells {}
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend changed_cells $name
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    incr resized
    lappend changed_cells $name
  } elseif {[lrange $before 1 2] ne [lrange $state 1 2]} {
    incr moved
    lappend changed_cells $name
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set changed_cells [lsort $changed_cells]
set pins_after [net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[lsearch -sorted -exact $changed_cells [[$iterm getInst] getName]] >= 0} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set report [open $::env(REPORT_DIR)/$::env(STAGE)_changes.txt w]
puts $report [format "cells added    %6d" $added]
puts $report [format "cells removed  %6d" $removed]
puts $report [format "cells resized  %6d" $resized]
puts $report [format "cells moved    %6d" $moved]
puts $report [format "nets rerouted  %6d" $rerouted]
close $report

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -save_guide_updates -verbose 1
global_connect
write_db $::env(OUT_DB)
