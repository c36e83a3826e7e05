set failures 0
proc item {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

foreach name {HANDOFF_SLOW HANDOFF_FAST HANDOFF_PINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  view $name is missing"
    exit 1
  }
}

# supply voltage, pins, and the clock-to-output of every output at the smallest load
proc read_view {name} {
  set view [dict create volts "" pins {} clock_to_output {}]
  set pin ""
  set type ""
  set rise 0
  set file [open $name]
  foreach line [split [read $file] \n] {
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
      dict set view volts $volts
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict lappend view pins $pin
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*cell_rise} $line]} {
      set rise 1
    } elseif {$rise && [regexp {values\("([0-9.]+)} $line -> delay]} {
      if {$type eq "rising_edge"} {
        dict set view clock_to_output $pin $delay
      }
      set rise 0
    }
  }
  close $file
  return $view
}

set slow [read_view $::env(HANDOFF_SLOW)]
set fast [read_view $::env(HANDOFF_FAST)]
item corners [expr {[dict get $slow volts] == 0.63 && [dict get $fast volts] == 0.77}] \
  "slow view at [dict get $slow volts] V, fast view at [dict get $fast volts] V"

# every pin of the pin order file, and the supplies, which the views list as plain pins
set ports {VDD VSS}
set file [open $::env(HANDOFF_PINS)]
gets $file
while {[gets $file line] >= 0} {
  lappend ports [lindex $line 0]
}
close $file
foreach side {slow fast} {
  set pins [lsort [dict get [set $side] pins]]
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  item pins/$side [expr {[llength $pins] == [llength $ports] && [llength $missing] == 0}] \
    "[llength $pins] pins for [llength $ports] ports, missing [lrange $missing 0 4]"
}

# A fast view written with the slow corner also loaded takes the slow clock-to-output.
set outputs [dict get $slow clock_to_output]
set slower {}
dict for {pin delay} $outputs {
  if {![dict exists $fast clock_to_output $pin] || [dict get $fast clock_to_output $pin] >= $delay} {
    lappend slower $pin
  }
}
item clock_to_output [expr {[dict size $outputs] > 0 && [llength $slower] == 0}] \
  "[dict size $outputs] outputs, [llength $slower] not faster in the fast view [lrange $slower 0 4]"

if {$failures > 0} {
  puts "handoff_check_liberty: $failures items missed"
  exit 1
}
puts "handoff_check_liberty: every item met"
exit 0
