if {![info exists ::env(IN_DB)] || ![file exists $::env(IN_DB)]} {
  puts "FAIL  banned cells: no database to count"
  exit 1
}
if {[catch {read_db $::env(IN_DB)} message]} {
  puts "FAIL  banned cells: $message"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  banned cells: $::env(IN_DB) holds no design"
  exit 1
}

# the two smallest inverters and buffers in every Vt, and SLVT and-or-invert cells with
# more than four inputs, counted from the masters' own pins
set banned {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} {
      continue
    }
    if {$base in {INVxp33 INVxp67 BUFx2 BUFx3}} {
      lappend banned $name
      continue
    }
    if {$vt ne "SL" || ![regexp {^(?:(?:AOI|OAI)[0-9]+|[AO][0-9](?:[AO][0-9])+I)(?:x|xp)} $base]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs > 4} {
      lappend banned $name
    }
  }
}
if {[llength $banned] == 0} {
  puts "FAIL  banned cells: no banned master found among the libraries, so the rule matched nothing"
  exit 1
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned} {
    dict incr counts $name
    incr total
  }
}
foreach name [lsort [dict keys $counts]] {
  puts [format "%-30s %8d" $name [dict get $counts $name]]
}
puts [format "%d banned masters in the libraries, %d banned instances in %s" [llength $banned] $total $::env(IN_DB)]
if {$total > 0} {
  puts "FAIL  banned cells: $total instances"
  exit 1
}
puts "PASS  banned cells: none"
exit 0
