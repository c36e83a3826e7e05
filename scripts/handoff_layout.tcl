read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set out $::env(HANDOFF_OUT)

# The reserved M7 stripes are blockages for the block's own router. They are taken out of
# this session before the abstract is written, so that the top sees its tracks free.
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $out/tiler.lef

write_verilog -remove_cells {FILLER* TAPCELL*} $out/tiler.v

# pin order along each edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] <= [$die xMin]} {
        dict lappend pins west [list $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend pins east [list $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend pins south [list $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend pins north [list $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
    }
  }
}

# West and east count from south to north, south and north from west to east.
set file [open $out/tiler_pins.txt w]
puts $file [format "%-22s %-6s %-6s %10s %10s %6s" pin edge layer x_um y_um order]
foreach edge {west south east north} {
  if {![dict exists $pins $edge]} {
    continue
  }
  set order 0
  foreach pin [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $pins $edge]]] {
    lassign $pin along name layer x y
    puts $file [format "%-22s %-6s %-6s %10.3f %10.3f %6d" $name $edge $layer $x $y [incr order]]
  }
}
close $file
