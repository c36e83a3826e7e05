# Last mends on the routed block, each at the cause that sign-off traced on closure-5r
# (runs/closure.rst), made on the database so that every other wire stays:
# - a net whose loads stand in a column got its wire drawn as a long M2 and M3 chain, and its
#   far loads broke the slew limit: the far half of its loads gets a second driver;
# - a register that the tree hung straight on a branch net sees that net's slow edge: it goes
#   to a nearby leaf net of the same arrival;
# - a port register, scan chain heads and tails included, far from the mean arrival is hung on
#   a nearby leaf net nearer the mean, since the top budgets the ports from the mean.
# A clock move is made only where every setup path through the register keeps its margin at
# both corners after the shift, read on the routed parasitics before the move; the next
# stage (flow/mend.tcl) repairs hold around the moves, in a session of its own, since the
# repair stops on EST-0104 after clock nets are rewired in its session.
source flow/setup.tcl
source flow/timing_tree.tcl
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

source flow/clock_tree.tcl
find_register_tree $block

set slew_limit_percent $::env(MEND_SLEW_PERCENT)
set port_limit $::env(MEND_PORT_SKEW_PS)
set margin $::env(HOLD_MARGIN_PS)
set hold_bound $::env(MEND_HOLD_BOUND_PS)
set report [open $::env(REPORT_DIR)/$::env(STAGE)_moves.txt w]
proc note {text} {
  puts $text
  puts $::report $text
}

proc corner_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

# worst slack in ps at one corner of paths captured at (to) or launched from (from) a register
proc register_slack {name corner delay side} {
  if {$side eq "to"} {
    set paths [find_timing_paths -to [get_cells $name] -corner $corner -path_delay $delay]
  } else {
    set paths [find_timing_paths -from [get_pins $name/CLK] -corner $corner -path_delay $delay]
  }
  set worst 1e9
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A leaf net's state: the net, its flops' mean arrival at each corner, its driver's place and
# its flop count; empty for a net that drives a buffer or no flop.
proc leaf_state {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      return {}
    } elseif {[string match SDF* $master]} {
      lappend flops [$iterm getInst]
    }
  }
  set driver [net_driver $net]
  if {[llength $flops] == 0 || $driver eq "NULL"} {
    return {}
  }
  set arrivals {}
  foreach corner {slow fast} {
    if {[catch {mean [lmap flop $flops {corner_arrival "[$flop getName]/CLK" $corner}]} arrival]} {
      return {}
    }
    lappend arrivals $arrival
  }
  return [list $net {*}$arrivals {*}[location [$driver findITerm Y]] [llength $flops]]
}

# leaf nets of the ungated register tree
proc register_leaves {} {
  set leaves {}
  dict for {buffer state} $::register_tree {
    set net [[$buffer findITerm Y] getNet]
    set state [leaf_state $net]
    if {[llength $state]} {
      dict set leaves [$net getName] $state
    }
  }
  return $leaves
}

# leaf nets below a branch net, through buffers, so that a register moved there keeps its clock gate
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        set state [leaf_state $below]
        if {[llength $state]} {
          dict set leaves [$below getName] $state
        } else {
          lappend pending $below
        }
      }
    }
  }
  return $leaves
}

# Moves a register's clock pin to the leaf net within reach whose slow arrival is nearest the
# target, among those whose shift at each corner leaves every path through the register its
# margin. Returns the leaf net's name, or an empty string.
proc move_register {inst leaves target reach label} {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  lassign [location $clock_pin] x y
  set current [[$clock_pin getNet] getName]
  foreach corner {slow fast} {
    set now($corner) [corner_arrival "$name/CLK" $corner]
    foreach delay {max min} {
      foreach side {to from} {
        set slack($corner,$delay,$side) [register_slack $name $corner $delay $side]
      }
    }
  }
  set best ""
  dict for {leaf state} $leaves {
    lassign $state net slow fast leaf_x leaf_y count
    if {$leaf eq $current || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || $count > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    # A later clock takes time from setup paths into the register and gives it to those out,
    # and the reverse for hold. Setup keeps its margin here; hold is repaired after the moves,
    # within a bound on the delay that it has to add.
    set fits 1
    foreach corner {slow fast} arrival [list $slow $fast] {
      set later [expr {$arrival - $now($corner)}]
      foreach {delay side sign bound} [list max to -1 $::margin max from 1 $::margin \
                                           min to 1 -$::hold_bound min from -1 -$::hold_bound] {
        if {$slack($corner,$delay,$side) + $sign * $later < $bound} {
          set fits 0
        }
      }
    }
    if {!$fits} {
      continue
    }
    set miss [expr {abs($slow - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $leaf
      set best_miss $miss
      set best_slow $slow
    }
  }
  if {$best eq ""} {
    note [format "%s %s: no leaf within %d um keeps the setup margin and the hold bound (now %.1f ps slow, %.1f fast)" \
      $label $name $reach $now(slow) $now(fast)]
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect [lindex [dict get $leaves $best] 0]
  note [format "%s %s: %s (%.1f ps slow) to %s (%.1f ps), target %.1f ps" $label $name $current \
    $now(slow) $best $best_slow $target]
  return $best
}

# 1. nets whose load pins' slew is near the limit at either corner: the loads farther from the
# driver than the median go to a copy of the driver at their centre, on the driver's input net
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set worst 0.0
  set limit 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend loads $iterm
  }
  if {[llength $loads] < 8 || $worst < 0.01 * $slew_limit_percent * $::env(MEND_SLEW_LIMIT_PS)} {
    continue
  }
  lassign [location [$driver findITerm Y]] driver_x driver_y
  set ranked [lsort -real -index 1 [lmap iterm $loads {
    lassign [location $iterm] x y
    list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set centre_x [mean [lmap load $far {lindex $load 2}]]
  set centre_y [mean [lmap load $far {lindex $load 3}]]
  incr split
  set copy [odb::dbInst_create $block [$driver getMaster] "mend_split_$split"]
  set new_net [odb::dbNet_create $block "mend_split_net_$split"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  $copy setLocation [expr {round($centre_x * $::dbu)}] [expr {round($centre_y * $::dbu)}]
  $copy setPlacementStatus PLACED
  note [format "slew: %s (%s, %d loads, worst %.1f ps): %d far loads to %s at (%.1f, %.1f) um" \
    [$net getName] [[$driver getMaster] getName] [llength $loads] $worst [llength $far] \
    [$copy getName] $centre_x $centre_y]
}

note [format "mean arrival of the ungated flops %.1f ps at the slow corner" $::ungated_mean]

# 2. registers hung straight on a branch net, to a leaf of the same arrival
set branch 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      incr buffers
    } elseif {[string match SDF* $master]} {
      lappend flops [$iterm getInst]
    }
  }
  if {$buffers == 0} {
    continue
  }
  set leaves [leaves_below $net]
  foreach flop $flops {
    if {[catch {corner_arrival "[$flop getName]/CLK" slow} now]} {
      continue
    }
    incr branch
    move_register $flop $leaves $now 40 "branch net [$net getName]:"
  }
}

# 3. port registers, chain heads and tails included, far from the mean arrival
set port_registers {}
foreach pattern {vtx_* prim_* axi_* scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
      }
    }
  }
}
set far_ports 0
set leaves [register_leaves]
dict for {name inst} $port_registers {
  if {[catch {corner_arrival "$name/CLK" slow} now] || abs($now - $::ungated_mean) <= $port_limit} {
    continue
  }
  incr far_ports
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    note "port register $name: its clock net [$net getName] is not a leaf of the ungated register tree"
    continue
  }
  move_register $inst $leaves $::ungated_mean 80 [format "port register %+.1f ps:" [expr {$now - $::ungated_mean}]]
}
note "nets split: $split, registers on branch nets: $branch, port registers ([dict size $port_registers]) beyond $port_limit ps: $far_ports"
close $report
write_db $::env(OUT_DB)

