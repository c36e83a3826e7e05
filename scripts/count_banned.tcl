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

source flow/banned_cells.tcl
set banned [banned_masters $db]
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
