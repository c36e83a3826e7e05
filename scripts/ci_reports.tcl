source flow/setup.tcl
set block [ord::get_db_block]

puts "@@ sdc"
source flow/timing.tcl
puts "@@ end sdc"

# check_setup counts an endpoint that only a set_max_delay times as unconstrained, so each
# one it lists is kept only if no path delay reaches it
puts "@@ check_setup"
check_setup -verbose
puts "@@ end check_setup"
puts "@@ unconstrained"
set loose {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend loose $name
    }
  }
}
foreach finding [sta::check_timing_cmd 1 1 0 0 0 0 0] {
  foreach name [lrange $finding 1 end] {
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
      lappend loose $name
    }
  }
}
puts "count [llength $loose]"
foreach name $loose {
  puts "unconstrained $name"
}
puts "@@ end unconstrained"

puts "@@ macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "illegal [$inst getName] [join $faults {, }]"
  } else {
    puts "legal [$inst getName]"
  }
}
puts "@@ end macros"

puts "@@ supply"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "open supply pins $open_pins"
puts "@@ end supply"
