source flow/setup.tcl
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# swapMaster needs equal pin lists, so each flop is rebuilt under its own name
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  lappend flops $flop
}

# Scan enable reaches the flops through a two-level buffer tree, and SI is tied low by one
# tie cell for each group of flops until the chains are stitched. A net of 20,000 loads
# stalls the resizer, and name order keeps each group within one unit.
proc buffer {name input} {
  set cell [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$cell findITerm Y] connect $output
  return $output
}

set group 24
set named {}
foreach flop $flops {
  lappend named [list [$flop getName] $flop]
}
set leaves {}
set ordered [lsort -dictionary -index 0 $named]
for {set start 0} {$start < [llength $ordered]} {incr start $group} {
  lappend leaves [lmap entry [lrange $ordered $start [expr {$start + $group - 1}]] {lindex $entry 1}]
}
set leaf_count 0
set trunks [expr {([llength $leaves] + $group - 1) / $group}]
for {set trunk 0} {$trunk < $trunks} {incr trunk} {
  set trunk_net [buffer scan_enable_trunk_$trunk $scan_enable]
  foreach leaf [lrange $leaves [expr {$trunk * $group}] [expr {($trunk + 1) * $group - 1}]] {
    set index [incr leaf_count]
    set leaf_net [buffer scan_enable_leaf_$index $trunk_net]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_$index]
    set tie_net [odb::dbNet_create $block scan_tie_${index}_net]
    [$tie findITerm L] connect $tie_net
    foreach flop $leaf {
      [$flop findITerm SE] connect $leaf_net
      [$flop findITerm SI] connect $tie_net
    }
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
set report [open $::env(REPORT_DIR)/scan.txt w]
puts $report "flops swapped to scan flops  [llength $flops]"
puts $report "flops without scan           $left"
puts $report "scan enable buffers          [expr {$trunks + $leaf_count}]"
close $report
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(OUT_DB)
