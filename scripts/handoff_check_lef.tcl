set failures 0
proc item {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

foreach name {HANDOFF_DB HANDOFF_LEF RESERVE_PITCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setting $name is missing"
    exit 1
  }
}
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_LEF)] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# abstract: size, pin shapes by layer, obstructions by layer
set width 0
set pins {}
set obstructions {}
set pin ""
set in_obs 0
set layer ""
set lef [open $::env(HANDOFF_LEF)]
foreach line [split [read $lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set width [lindex $words 1] }
    PIN { set pin [lindex $words 1] }
    OBS { set in_obs 1 }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
      if {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lrange $words 1 4]
      if {$in_obs} {
        dict lappend obstructions $layer $box
      } elseif {$pin ne ""} {
        dict lappend pins $pin [list $layer {*}$box]
      }
    }
  }
}
close $lef

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
item size [expr {abs($width - $die_x) < 1e-3}] "abstract $width um wide, die $die_x um"

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 1e-3 && $x <= $x1 + 1e-3 && $y >= $y0 - 1e-3 && $y <= $y1 + 1e-3} {
      return 1
    }
  }
  return 0
}

# the top's M7 stripes, the middle third of every pitch from the die's west edge, must be free
set pitch $::env(RESERVE_PITCH)
set m7_obstructions [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set blocked {}
set stripes 0
for {set left 0.0} {$left < $die_x} {set left [expr {$left + $pitch}]} {
  set stripe [list [expr {$left + $pitch / 3.0}] 0 [expr {min($left + 2 * $pitch / 3.0, $die_x)}] $die_y]
  if {[lindex $stripe 0] >= [lindex $stripe 2]} {
    continue
  }
  incr stripes
  foreach box $m7_obstructions {
    if {[overlap $box $stripe]} {
      lappend blocked [format "%.3f" [lindex $box 0]]
    }
  }
}
item reserve/free [expr {$stripes > 0 && [llength $blocked] == 0}] \
  "$stripes stripes, [llength $blocked] M7 obstructions in them [lrange $blocked 0 4]"

# the block's own M7 shapes must show as obstructions
set shapes 0
set uncovered {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      incr shapes
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {![inside $x $y $m7_obstructions]} {
        lappend uncovered [format "%.3f %.3f" $x $y]
      }
    }
  }
}
item obstructions/M7 [expr {$shapes > 0 && [llength $uncovered] == 0}] \
  "[llength $m7_obstructions] rectangles, $shapes supply straps, [llength $uncovered] not covered [lrange $uncovered 0 2]"

# every port has a pin shape, and the supplies are on M9
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  incr ports
  if {![dict exists $pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
item pins [expr {[llength $missing] == 0}] "$ports ports, [llength $missing] without a pin [lrange $missing 0 4]"
foreach net {VDD VSS} {
  set layers {}
  if {[dict exists $pins $net]} {
    foreach shape [dict get $pins $net] {
      dict set layers [lindex $shape 0] 1
    }
  }
  item supply/$net [expr {[dict keys $layers] eq "M9"}] "pin layers [dict keys $layers]"
}

if {$failures > 0} {
  puts "handoff_check_lef: $failures items missed"
  exit 1
}
puts "handoff_check_lef: every item met"
exit 0
