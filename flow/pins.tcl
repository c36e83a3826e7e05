source flow/setup.tcl
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set third [expr {($x1 - $x0) / 3.0}]
set middle [expr {($x0 + $x1) / 2.0}]

# ports of each interface, buses in bit order
proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# track positions of a layer across its own routing direction, from the die origin
proc tracks {layer from to} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set found {}
  set direction [[$::tech findLayer $layer] getDirection]
  if {$direction eq "HORIZONTAL"} {
    set origin [um [lindex [$grid getGridPatternY 0] 0]]
    set step [um [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set step [um [lindex [$grid getGridPatternX 0] 2]]
  }
  for {set k [expr {int(ceil(($from - $origin) / $step))}]} {$origin + $k * $step <= $to} {incr k} {
    lappend found [expr {$origin + $k * $step}]
  }
  return $found
}

# supply straps on a layer, as intervals across its direction, widened by a routing pitch
proc straps {layer} {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend found [list [expr {[um [$box xMin]] - 0.1}] [expr {[um [$box xMax]] + 0.1}]]
      }
    }
  }
  return $found
}

proc free {positions blocked} {
  set found {}
  foreach position $positions {
    set clear 1
    foreach span $blocked {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found $position
    }
  }
  return $found
}

# Pins of a group are spread evenly over the free tracks of a span on one edge.
proc spread {names edge layer from to {blocked {}}} {
  set positions [free [tracks $layer $from $to] $blocked]
  set count [llength $names]
  if {$count > [llength $positions]} {
    error "[llength $positions] tracks on $layer for $count pins"
  }
  set step [expr {[llength $positions] / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $positions [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_x $position] }
      south { set location [list $position 0] }
    }
    if {$edge eq "south"} {
      set size {0.024 0.5}
    } else {
      set size {0.5 0.024}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# west: the streams, between the vertex buffers that stand against the west edge
set low $y0
set high $y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [um [$box xMin]] > $x0 + 1.0} {
    continue
  }
  if {[um [$box yMin]] < ($y0 + $y1) / 2} {
    set low [expr {max($low, [um [$box yMax]] + 1.0)}]
  } else {
    set high [expr {min($high, [um [$box yMin]] - 1.0)}]
  }
}
spread [concat [ports vtx_*] [ports prim_*]] west M4 $low $high

# east: the AXI write master over the whole edge
spread [ports axi_*] east M4 $y0 $y1

# South: the ring and fence pins lie on M5 under the south bank row, near the allocator and
# the ring node north of it, with the core clock at the middle of the edge.
set blocked [straps M5]
set ring_in [concat rst_ring_n clk_ring [ports ring_in_*]]
set ring_out [concat fence_valid rst_core_n [ports ring_out_*]]
spread clk_core south M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] $blocked
spread $ring_in south M5 [expr {$middle - $third / 2.0}] [expr {$middle - 1.0}] $blocked
spread $ring_out south M5 [expr {$middle + 1.0}] [expr {$middle + $third / 2.0}] $blocked

# scan inputs in the west third, scan outputs in the east third
spread [concat scan_en test_mode [ports scan_in*]] south M5 [expr {$x0 + 2.0}] [expr {$x0 + $third - 2.0}] $blocked
spread [ports scan_out*] south M5 [expr {$x1 - $third + 2.0}] [expr {$x1 - 2.0}] $blocked

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

write_db $::env(OUT_DB)
