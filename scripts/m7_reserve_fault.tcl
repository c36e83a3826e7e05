read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# vtx_valid climbs to M7 in the middle of the sixth reserved stripe and runs 10 um north
set pitch [expr {round($::env(RESERVE_PITCH) * $dbu)}]
set x [expr {[[$block getDieArea] xMin] + 5 * $pitch + $pitch / 2}]
set y [expr {[[$block getCoreArea] yMin] + 60 * $dbu}]
set net [[$block findBTerm vtx_valid] getNet]

# append to a routed net, so that its own wires stay as they are
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {$x - 2 * $dbu}] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts [format "routed %s on M7 at x = %.3f um" [$net getName] [expr {$x / double($dbu)}]]

write_db $::env(OUT_DB)
