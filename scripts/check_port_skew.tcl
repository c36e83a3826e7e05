foreach name {IN_DB SDC_FILE PORT_SKEW_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setting $name is missing"
    exit 1
  }
}
if {![file exists $::env(IN_DB)]} {
  puts "FAIL  database $::env(IN_DB) is missing"
  exit 1
}
source flow/setup.tcl
source flow/timing_tree.tcl

# extracted parasitics when the final views give them, else the placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  puts "parasitics from $::env(SPEF)"
} else {
  puts "parasitics estimated from placement"
}

set limit $::env(PORT_SKEW_PS)
set latencies [::clock_arrival::latencies]
set failures 0
set total 0

# cells that reach a west or east port through logic alone
set registers {}
foreach pattern {vtx_* prim_* axi_*} {
  foreach port [get_ports $pattern] {
    set port_name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    # cells that are no registers have no clock arrival below and drop out there
    foreach cell $cells {
      dict lappend registers [get_full_name $cell] $port_name
    }
  }
}

dict for {clock pins} $latencies {
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  foreach corner [dict keys $sums] {
    set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
    set checked {}
    dict for {pin corners} $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $registers $cell] || ![dict exists $corners $corner]} {
        continue
      }
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      lappend checked [list $offset $cell [lindex [dict get $registers $cell] 0]]
    }
    if {![llength $checked]} {
      continue
    }
    incr total [llength $checked]
    set ranked [lsort -real -decreasing -index 0 [lmap entry $checked {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
    set worst [lindex $ranked 0 0]
    set state [expr {$worst <= $limit ? "PASS" : "FAIL"}]
    if {$state eq "FAIL"} {
      incr failures
    }
    puts [format "%s  %-9s %-5s %5d port registers, mean %.1f ps, worst %+.1f ps (limit %s ps)" $state $clock \
      $corner [llength $checked] [expr {$mean * 1e12}] [lindex $ranked 0 1] $limit]
    foreach entry [lrange $ranked 0 4] {
      lassign $entry size offset cell port
      puts [format "      %+7.1f ps  %s (%s)" $offset $cell $port]
    }
  }
}

if {!$total} {
  puts "FAIL  no register on a west or east port path"
  exit 1
}
if {$failures} {
  puts "check_port_skew: $failures clock and corner pairs over $limit ps"
  exit 1
}
puts "check_port_skew: every port register within $limit ps of its clock's mean arrival"
