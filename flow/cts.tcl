source flow/setup.tcl
source flow/timing.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# The SRAM clock pins leave the tree builder's sinks, since it would give them a macro tree of
# their own, clocked well before the flops. Each is hung on the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# flops below a net, through buffers, stopping at clock gates
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core slow] * 1e12}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# register tree: every buffer above an ungated flop
sta::worst_slack_cmd max
set core_net [[$block findBTerm clk_core] getNet]
set ungated [tree_sinks $core_net]
set ungated_mean [mean [lmap flop $ungated {arrival "[$flop getName]/CLK"}]]
set register_tree {}
foreach flop $ungated {
  set driver [net_driver [[$flop findITerm CLK] getNet]]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && ![dict exists $register_tree $driver]} {
    dict set register_tree $driver [list [arrival "[$driver getName]/Y"] {*}[location [$driver findITerm Y]]]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# Hangs a clock pin on the register-tree net nearby whose arrival, plus the given delay
# below the pin, meets the mean arrival of the ungated flops.
proc hang {iterm below label} {
  set target [expr {$::ungated_mean - $below}]
  lassign [location $iterm] x y
  set best ""
  foreach reach {40 80 160 400} {
    dict for {buffer candidate} $::register_tree {
      lassign $candidate time buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      set miss [expr {$time + 0.1 * $distance - $target}]
      if {$best eq "" || abs($miss) < abs($best_miss)} {
        set best $buffer
        set best_miss $miss
      }
    }
    if {$best ne "" && abs($best_miss) < 15.0} {
      break
    }
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "%s: %.1f ps below, target %.1f ps, on %s, off by %+.1f ps" $label $below $target \
    [$best getName] $best_miss]
}

# The tree builder roots the clock gates next to the clock port and builds their branches
# apart, so gated flops came about 150 ps ahead of the others. Each gate goes onto the
# register tree where its branch delay brings its flops to the mean.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [tree_sinks [[$inst findITerm GCLK] getNet]]
    set branch [expr {[mean [lmap flop $gated {arrival "[$flop getName]/CLK"}]] - [arrival "[$inst getName]/CLK"]}]
    hang [$inst findITerm CLK] $branch "clock gate [$inst getName]"
  }
}

# SRAM clock pins, with the delay of a tree buffer driving one
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {$root ne $core_net} {
    error "[[$iterm getInst] getName] is not clocked from clk_core"
  }
  hang $iterm $::env(CTS_MACRO_BELOW_PS) "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Port registers far from the mean arrival, at the die's east and west edges, get their leaf
# buffer hung on a register-tree net nearer the mean, since the top level budgets the ports
# from the mean.
estimate_parasitics -placement
sta::worst_slack_cmd max
set port_registers {}
foreach pattern {vtx_* prim_* axi_*} {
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
set leaves {}
set unclocked 0
dict for {name inst} $port_registers {
  if {[catch {arrival "$name/CLK"} time]} {
    incr unclocked
    continue
  }
  if {abs($time - $ungated_mean) > $::env(CTS_PORT_SKEW_PS)} {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
}
dict for {name leaf} $leaves {
  set flops [tree_sinks [[$leaf findITerm Y] getNet]]
  set below [expr {[mean [lmap flop $flops {arrival "[$flop getName]/CLK"}]] - [arrival "$name/A"]}]

  # the leaf may not hang below itself
  set whole_tree $register_tree
  set pending [list $leaf]
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict unset register_tree $buffer
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending $inst
      }
    }
  }
  hang [$leaf findITerm A] $below "port register leaf $name"
  set register_tree $whole_tree
}
puts "port registers: [dict size $port_registers], without a clk_core arrival: $unclocked, leaf buffers moved: [dict size $leaves]"
if {$unclocked == [dict size $port_registers]} {
  error "no port register has a clk_core arrival"
}

# buffers left without loads once the gates moved
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "clock buffers removed without loads: $removed"

estimate_parasitics -placement
detailed_placement
check_placement
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORT_DIR)/cts.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
global_connect
write_db $::env(OUT_DB)
source flow/route_report.tcl
