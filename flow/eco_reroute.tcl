# Cells and net pins are recorded before an edit, so that afterwards only new and resized
# cells move and only the nets they touch lose their wires.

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

# legalizes with every cell of unchanged size locked in place
proc place_changed_cells {block cells_before} {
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
}

# Destroys the wires of nets whose pins changed, or whose cells moved or changed size, and
# returns the counts of cells added, removed, resized and moved, and of nets rerouted.
proc unroute_changed_nets {block cells_before pins_before} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
  set cells_after [cell_state $block]
  set changed_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict incr counts added
      lappend changed_cells $name
      continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
      dict incr counts resized
      lappend changed_cells $name
    } elseif {[lrange $before 1 2] ne [lrange $state 1 2]} {
      dict incr counts moved
      lappend changed_cells $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict incr counts removed
    }
  }
  set changed_cells [lsort $changed_cells]
  set pins_after [net_pins $block]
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
      dict incr counts rerouted
      destroy_wire $net
    }
  }
  return $counts
}

proc write_changes {report counts} {
  foreach {label key} {"cells added" added "cells removed" removed "cells resized" resized
                       "cells moved" moved "nets rerouted" rerouted} {
    puts $report [format "%-14s %6d" $label [dict get $counts $key]]
  }
}

# An incremental detailed route can stop on a pin without an access point on a net that was
# not touched (DRT-1231). The nets of the pins that the log names lose their wires and the
# route runs again; after eight such rounds every signal wire is routed again on its guides.
proc pins_without_access {} {
  set pins {}
  if {![info exists ::env(LOG)] || ![file exists $::env(LOG)]} {
    return $pins
  }
  set log [open $::env(LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  return [lsort -unique $pins]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

proc eco_detailed_route {block report} {
  set done {}
  for {set round 1} {$round <= 8} {incr round} {
    if {![catch {detailed_route -output_drc $report -save_guide_updates -verbose 1} message]} {
      return
    }
    puts "detailed route stopped: $message"
    set destroyed 0
    foreach name [pins_without_access] {
      if {$name in $done} {
        continue
      }
      lappend done $name
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr destroyed [destroy_wire [$iterm getNet]]
      }
    }
    puts "round $round: wires destroyed on $destroyed nets of pins without access"
    if {$destroyed == 0} {
      break
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  puts "wires destroyed on $destroyed nets, routing again"
  detailed_route -output_drc $report -save_guide_updates -verbose 1
}

# On a routed database the incremental global router can't always join the guides of the two
# nets around a removed buffer (GRT-0703), so repair after routing keeps every buffer.
if {[info commands repair_timing_with_removal] eq ""} {
  rename repair_timing repair_timing_with_removal
  proc repair_timing {args} {
    repair_timing_with_removal -skip_buffer_removal {*}$args
  }
}
