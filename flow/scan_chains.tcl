source flow/setup.tcl
source flow/timing.tcl
set block [ord::get_db_block]

# flops of each domain
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [domain_flops clk_core]
set ring_flops [domain_flops clk_ring]
foreach inst $ring_flops {
  if {$inst in $core_flops} {
    error "[$inst getName] is clocked from both domains"
  }
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$all_flops != [llength $core_flops] + [llength $ring_flops]} {
  error "[expr {$all_flops - [llength $core_flops] - [llength $ring_flops]}] scan flops belong to no domain"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes an equal share of the domain's flops in columns from west to east. It
# runs north through the west half of its column and back south through the east half, so
# both ends lie near the south edge, where the scan ports are.
proc order_chains {flops count} {
  set located [lmap inst $flops {list {*}[centre $inst] $inst}]
  set by_x [lsort -integer -index 0 $located]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    lappend chains [lmap entry [concat $north $south] {lindex $entry 2}]
  }
  return $chains
}

# A synchroniser's first stage is followed in its chain by its own second stage, so that its
# output still reaches no other flop and no chain ends on it. A second stage that the columns
# put in another chain moves to its first stage's chain.
proc keep_synchronisers {chains} {
  set partners {}
  foreach chain $chains {
    foreach inst $chain {
      set name [$inst getName]
      if {[regsub {\.stage\$} $name {.q$} partner] || [regsub {\.first\$} $name {.second$} partner]} {
        set second [$::block findInst $partner]
        if {$second eq "NULL"} {
          error "no second stage for $name"
        }
        dict set partners $name $second
      }
    }
  }
  set seconds [dict values $partners]
  set total 0
  set result {}
  foreach chain $chains {
    incr total [llength $chain]
    set ordered {}
    foreach inst $chain {
      if {$inst in $seconds} {
        continue
      }
      lappend ordered $inst
      if {[dict exists $partners [$inst getName]]} {
        lappend ordered [dict get $partners [$inst getName]]
      }
    }
    if {[dict exists $partners [[lindex $ordered end] getName]]} {
      error "a chain ends on the synchroniser stage [[lindex $ordered end] getName]"
    }
    lappend result $ordered
  }
  if {[llength [concat {*}$result]] != $total} {
    error "a second stage lies in a domain without its first stage"
  }
  return $result
}

set chains [keep_synchronisers [order_chains $core_flops 16]]
lappend chains {*}[keep_synchronisers [order_chains $ring_flops 1]]

# the ties that held SI low until now
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set order [open $::env(REPORT_DIR)/scan_order.txt w]
puts $report "chain  clock     flops  first / last"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain < 16 ? "clk_core" : "clk_ring"}]

  # scan_in port, through a buffer placed at the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]] > 0} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master "input_scan_in_$chain"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous

  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
    puts $order "$chain [$flop getName]"
  }

  # scan_out port, through its output buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "scan_out\[$chain\] has no single output buffer"
  }
  set input [[lindex $drivers 0] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  set left [$tie_net getITerms]
  set tie [[lindex $left 0] getInst]
  if {[llength $left] == 1 && [string match TIELO* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "%5d  %-8s  %5d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $order
close $report

set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  error "$loose scan flops have no SI"
}

detailed_placement
check_placement
global_connect
write_db $::env(OUT_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_DB)].v
