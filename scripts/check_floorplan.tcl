set failures 0
proc item {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    puts [format "FAIL  %-30s %s" $name $detail]
    incr ::failures
  }
}

foreach name {FLOORPLAN_DB IN_DB CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT MACRO_HALO RESERVE_PITCH MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setting $name is missing"
    exit 1
  }
}
foreach file [list $::env(FLOORPLAN_DB) $::env(IN_DB)] {
  if {![file exists $file]} {
    puts "FAIL  database $file is missing"
    exit 1
  }
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core x0 y0 x1 y1
set third [expr {($x1 - $x0) / 3.0}]

# outline and utilization
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
set planned [utilization [[$floorplan getChip] getBlock]]
# the outline is frozen, so the netlist's changes since RTL freeze move the utilization
item utilization/floorplan [expr {$planned >= $target - 1.0 && $planned <= $target + 4.0}] [format "%.1f %% of the core, target %.1f %% to %.1f %%" $planned [expr {$target - 1.0}] [expr {$target + 4.0}]]
set placed [utilization $block]
item utilization/placed [expr {$placed >= $target - 1.0 && $placed <= $target + 15.0}] [format "%.1f %% of the core, target %.1f %% to %.1f %%" $placed [expr {$target - 1.0}] [expr {$target + 15.0}]]
set frozen [expr {abs(($x1 - $x0) - $::env(CORE_WIDTH)) < 1e-3 && abs(($y1 - $y0) - $::env(CORE_HEIGHT)) < 1e-3}]
item outline/core $frozen [format "%.3f x %.3f um, frozen at %s x %s um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
item outline/aspect [expr {abs($aspect / $::env(CORE_ASPECT) - 1.0) <= 0.01}] [format "%.3f east-west to north-south, target %s" $aspect $::env(CORE_ASPECT)]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item macros/count [expr {[llength $macros] == 14}] "[llength $macros] macros"

set halo $::env(MACRO_HALO)
set zones {fakeram7_64x256 {0 1 east} fakeram7_256x34 {1 2 either} fakeregfile_128x64 {2 3 west}}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set shape [box [$inst getBBox]]
  lassign $shape mx0 my0 mx1 my1

  set orientation [$inst getOrient]
  item "orientation $name" [expr {$orientation in {R0 MY}}] $orientation

  set inside [expr {$mx0 >= $x0 - 1e-3 && $my0 >= $y0 - 1e-3 && $mx1 <= $x1 + 1e-3 && $my1 <= $y1 + 1e-3}]
  set flush [expr {min(abs($my0 - $y0), abs($y1 - $my1)) <= 0.1}]
  item "edge $name" [expr {$inside && $flush}] [format "%.3f %.3f %.3f %.3f" {*}$shape]

  lassign [dict get $zones $master] first last facing
  set centre [expr {($mx0 + $mx1) / 2.0}]
  set zone [expr {int(($centre - $x0) / $third)}]
  item "third $name" [expr {$zone >= $first && $zone < $last}] "third [expr {$zone + 1}] of 3"

  # signal pins of the macro, on its west or east edge
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_x [expr {$pin_x + [um [[$iterm getBBox] xMin]] + [um [[$iterm getBBox] xMax]]}]
    incr pins 2
  }
  set side [expr {$pin_x / $pins < $centre ? "west" : "east"}]
  if {$side eq "west"} {
    set front [list [expr {$mx0 - 2 * $halo}] $my0 $mx0 $my1]
  } else {
    set front [list $mx1 $my0 [expr {$mx1 + 2 * $halo}] $my1]
  }
  set open [expr {[lindex $front 0] >= $x0 && [lindex $front 2] <= $x1}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box [$other getBBox]]]} {
      set open 0
    }
  }
  item "pins $name" [expr {$open && ($facing eq "either" || $facing eq $side)}] "pins face $side"
}

# keep-out around every macro
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set shape [box [$inst getBBox]]
  foreach macro $macros {
    lassign [box [$macro getBBox]] mx0 my0 mx1 my1
    set keepout [list [expr {$mx0 - $halo + 1e-3}] [expr {$my0 - $halo + 1e-3}] [expr {$mx1 + $halo - 1e-3}] [expr {$my1 + $halo - 1e-3}]]
    if {[overlap $shape $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
item keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 2]"

# pins
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box $shape] px0 py0 px1 py1
      if {$supply} {
        if {$layer ne "M9"} {
          lappend layers "$name:$layer"
        }
        continue
      }
      if {$layer ni {M2 M3 M4 M5 M6}} {
        lappend layers "$name:$layer"
      }
      if {[string match vtx_* $name] || [string match prim_* $name]} {
        set ok [expr {abs($px0 - $die_x0) < 1e-3}]
      } elseif {[string match axi_* $name]} {
        set ok [expr {abs($px1 - $die_x1) < 1e-3}]
      } elseif {[string match ring_* $name] || [string match fence_* $name]} {
        set ok [expr {abs($py0 - $die_y0) < 1e-3 && $px0 >= $x0 + $third && $px1 <= $x1 - $third}]
      } else {
        set ok [expr {abs($py0 - $die_y0) < 1e-3}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
item pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
item pins/layers [expr {[llength $layers] == 0}] "signals on M2 to M6, supplies on M9 [lrange $layers 0 4]"

# reserved M7 stripes, the middle third of every pitch from the die's west edge
set pitch $::env(RESERVE_PITCH)
set stripes {}
for {set left $die_x0} {$left < $die_x1} {set left [expr {$left + $pitch}]} {
  set stripe_x0 [expr {$left + $pitch / 3.0}]
  set stripe_x1 [expr {min($left + 2 * $pitch / 3.0, $die_x1)}]
  if {$stripe_x0 < $stripe_x1} {
    lappend stripes [list $stripe_x0 $die_y0 $stripe_x1 $die_y1]
  }
}

proc in_reserve {shape} {
  foreach stripe $::stripes {
    if {[overlap $shape $stripe]} {
      return 1
    }
  }
  return 0
}

# wire decoder opcodes by value
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE ITERM BTERM} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc via_shapes {via x y} {
  set shapes {}
  foreach shape [$via getBoxes] {
    lappend shapes [list [$shape getTechLayer] [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
      [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]]
  }
  return $shapes
}

# Segments, vias and patches of a routed wire as {layer x0 y0 x1 y1} in um. Segments come from
# odb itself, which knows the extensions and the wrong-way width. The Tcl decoder cannot return
# a patch, so its four offsets are read from the wire's data after the opcode.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  set decoder $::decoder
  set shapes {}
  $decoder begin $wire
  set points 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- [dict get $::opcodes $opcode] {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set points 0
      }
      POINT - POINT_EXT {
        if {[incr points] > 1} {
          set segment [$wire getShape $id]
          lappend shapes [concat [$segment getTechLayer] [box $segment]]
        }
      }
      VIA - TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes {*}[via_shapes $via {*}[$wire getCoord $id]]
        set layer [$decoder getLayer]
      }
      RECT {
        lassign [$wire getCoord $id] x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx0 dy0 dx1 dy1
        lappend shapes [list $layer [um [expr {$x + $dx0}]] [um [expr {$y + $dy0}]] [um [expr {$x + $dx1}]] [um [expr {$y + $dy1}]]]
      }
    }
  }
  return $shapes
}

# routed signal and clock nets
set signal_top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set m7 [$tech findLayer M7]
set signal_nets 0
set routed_nets 0
set m7_shapes 0
set high {}
set intruders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    set shapes [wire_shapes [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lappend shapes [concat [$via getBottomLayer] [box $shape]] [concat [$via getTopLayer] [box $shape]]
      } else {
        lappend shapes [concat [$shape getTechLayer] [box $shape]]
      }
    }
  }
  if {[llength $shapes] == 0} {
    continue
  }
  incr routed_nets
  set above 0
  set inside 0
  foreach shape $shapes {
    set layer [lindex $shape 0]
    if {[$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
      set above 1
    }
    if {$layer eq $m7} {
      incr m7_shapes
      if {[in_reserve [lrange $shape 1 4]]} {
        set inside 1
      }
    }
  }
  if {$above} {
    lappend high [$net getName]
  }
  if {$inside} {
    lappend intruders [$net getName]
  }
}
item routing/top_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [llength $high] == 0}] "signals up to $::env(MAX_ROUTING_LAYER), [llength $high] nets above it [lrange $high 0 2]"

# M7 reserve as routing blockages
set reserved {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] eq $m7} {
    lappend reserved [box $shape]
  }
}
set missing {}
foreach stripe $stripes {
  lassign $stripe want_x0 want_y0 want_x1 want_y1
  set covered 0
  foreach blockage $reserved {
    lassign $blockage sx0 sy0 sx1 sy1
    if {$sx0 <= $want_x0 + 1e-3 && $sx1 >= $want_x1 - 1e-3 && $sy0 <= $want_y0 + 1e-3 && $sy1 >= $want_y1 - 1e-3} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [format "%.1f" $want_x0]
  }
}
item m7_reserve/stripes [expr {[llength $reserved] > 0 && [llength $missing] == 0}] "[llength $reserved] stripes, missing at [lrange $missing 0 4]"

set landings 0
set intrusions 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
          continue
        }
        incr landings
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      if {[in_reserve [box $shape]]} {
        incr intrusions
      }
    }
  }
}
item m7_reserve/supply [expr {$intrusions == 0}] "$landings M7 via landings, $intrusions in the reserve"

# signal pins on M7, of the block and of its cells
set pins_inside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $m7 && [in_reserve [box $shape]]} {
        lappend pins_inside [$bterm getName]
      }
    }
  }
}
set m7_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $m7 && [$mterm getSigType] ni {POWER GROUND}} {
            dict set m7_masters [$master getName] 1
          }
        }
      }
    }
  }
}
# A cell with an M7 pin is judged by its whole outline, since none of the kit's cells has one.
foreach inst [$block getInsts] {
  if {[dict exists $m7_masters [[$inst getMaster] getName]] && [in_reserve [box [$inst getBBox]]]} {
    lappend pins_inside [$inst getName]
  }
}

set inside [concat $intruders $pins_inside]
if {$signal_nets == 0} {
  item m7_reserve/signals 0 "no signal nets in the database"
} elseif {$routed_nets == 0} {
  item m7_reserve/signals [expr {[llength $inside] == 0}] "no routing, none of $signal_nets signal nets has a wire, [llength $pins_inside] M7 pins in the reserve [lrange $pins_inside 0 2]"
} else {
  item m7_reserve/signals [expr {[llength $inside] == 0}] "$routed_nets of $signal_nets signal nets routed, $m7_shapes M7 shapes, [llength $inside] nets or pins in the reserve [lrange $inside 0 2]"
}

# scan: every flop is a scan flop, its enable driven from scan_en through buffers only
set enable_nets [dict create]
set waiting [list [$block findNet scan_en]]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
    continue
  }
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
}
set flops 0
set plain {}
set unconnected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr flops
    set enable [[$inst findITerm SE] getNet]
    set scan_input [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]] || $scan_input eq "NULL"} {
      lappend unconnected [$inst getName]
    }
  }
}
item scan/flops [expr {$flops > 0 && [llength $plain] == 0}] "$flops scan flops, [llength $plain] others [lrange $plain 0 2]"
item scan/enable [expr {[llength $unconnected] == 0}] "[llength $unconnected] scan flops off scan_en or with SI open [lrange $unconnected 0 2]"

# SLVT share of the standard cells, without fill, decaps, taps and macros
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {![string match *_L $name] && ![string match *_R $name]} {
    dict set unknown $name 1
  }
}
set slvt_limit 35.0
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
item slvt/share [expr {$cells > 0 && [dict size $unknown] == 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells, %.1f %%, at most %.0f %%, %d masters of no known Vt %s" $slvt $cells $share $slvt_limit [dict size $unknown] [lrange [dict keys $unknown] 0 2]]

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
item placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

if {$failures > 0} {
  puts "check_floorplan: $failures items missed"
  exit 1
}
puts "check_floorplan: every item met"
exit 0
