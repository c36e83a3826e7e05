read_db $::env(IN_DB)
set block [ord::get_db_block]

# a vertex buffer turned to R180
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}

# vtx_valid on the east edge
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
place_pin -pin_name vtx_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 60.012] \
  -pin_size {0.5 0.024} -force_to_die_boundary
puts "moved vtx_valid to the east edge"

write_db $::env(OUT_DB)
