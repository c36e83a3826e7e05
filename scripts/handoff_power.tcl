read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# activity of the workload run where it is given, else a stated vectorless figure
set activity $::env(HANDOFF_ACTIVITY)
if {[string match *.vcd $activity]} {
  read_vcd -scope $::env(HANDOFF_ACTIVITY_SCOPE) $activity
  set source [file tail $activity]
} elseif {[string match *.saif $activity]} {
  read_saif -scope $::env(HANDOFF_ACTIVITY_SCOPE) $activity
  set source [file tail $activity]
} else {
  set rate $::env(HANDOFF_INPUT_ACTIVITY)
  set_power_activity -input -activity $rate
  # resets and scan inputs hold still in functional operation
  set_power_activity -input_ports [get_ports {rst_core_n rst_ring_n scan_in*}] -activity 0
  set source "vectorless (inputs $rate a cycle)"
}

# full-rate figures that the sign-off limits add for each macro
set allowance 0.0
set figures {}
set section ""
foreach name $::env(HANDOFF_LIMITS) {
  set limits [open $name]
  foreach line [split [read $limits] \n] {
    if {[regexp {^\s*\[(.*)\]} $line -> section]} {
      continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
      dict set figures $master $value
    }
  }
  close $limits
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $figures $master]} {
    set allowance [expr {$allowance + [dict get $figures $master]}]
  }
}

# design totals: internal, switching, leakage and total in watts
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set corner $::env(HANDOFF_CORNER)
set volts $::env(HANDOFF_SUPPLY)
set current [expr {($total * 1e3 + $allowance) / $volts}]
set file [open $::env(HANDOFF_POWER) w]
foreach rail {VDD VSS} {
  puts $file [format "%s,%s,%.2f,%s,%s,%.3f,%.3f,%.4f,%.3f,%.1f,%.2f" $rail $corner $volts $source $parasitics \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $allowance $current]
}
close $file
report_power
