source flow/setup.tcl
set block [ord::get_db_block]

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set third [expr {($x1 - $x0) / 3.0}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Pins lie on the west edge in R0 and on the east edge in MY. The lower edge goes on the M4
# grid, which puts every pin on an M4 track, and a north macro stays below the core edge.
proc place {name x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "%-40s %-3s %8.3f %8.3f" $name $orientation $x $y]
}

proc site {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc north {y1 height} {
  return [expr {$y1 - $height}]
}
proc south {y0} {
  return [expr {ceil($y0 / 0.048 - 1e-6) * 0.048}]
}

# even macros against the north edge and odd ones against the south, two to a column
proc place_columns {names columns orientations height} {
  for {set index 0} {$index < [llength $names]} {incr index} {
    set column [expr {$index / 2}]
    if {$index % 2 == 0} {
      set y [north $::y1 $height]
    } else {
      set y [south $::y0]
    }
    place [lindex $names $index] [lindex $columns $column] $y [lindex $orientations $column]
  }
}

# vertex buffers: west third against the west edge, pins east toward the assembler
set vertex [macros_of $block fakeram7_64x256]
lassign [size_of fakeram7_64x256] width height
place [lindex $vertex 0] $x0 [north $y1 $height] MY
place [lindex $vertex 1] $x0 [south $y0] MY

# Tile-state banks sit in the middle third in back-to-back pairs, so each channel between
# pairs carries the pins of two banks. Every group of four consecutive banks, which one
# binner cycle reaches, has two banks north and two south.
set banks [macros_of $block fakeram7_256x34]
lassign [size_of fakeram7_256x34] width height
set group [expr {4 * $width + $::env(BANK_CHANNEL)}]
set columns [site [expr {$x0 + 1.5 * $third - $group / 2.0}]]
lappend columns [site [expr {[lindex $columns 0] + $width}]]
lappend columns [site [expr {[lindex $columns 1] + $width + $::env(BANK_CHANNEL)}]]
lappend columns [site [expr {[lindex $columns 2] + $width}]]
place_columns $banks $columns {R0 MY R0 MY} $height

# Combiner SRAMs sit in the east third with their pins west toward the lanes. The strip to
# their east holds the AXI master and its write slice along the east edge.
set lines [macros_of $block fakeregfile_128x64]
lassign [size_of fakeregfile_128x64] width height
set east [site [expr {$x1 - $::env(EAST_STRIP) - $width}]]
set columns [list [site [expr {$east - $::env(BANK_CHANNEL) - $width}]] $east]
place_columns $lines $columns {R0 R0} $height

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(OUT_DB)
