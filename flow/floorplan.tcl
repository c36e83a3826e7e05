source flow/setup.tcl
read_verilog $::env(IN_DB)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# cell counts of the synthesised netlist
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict incr counts cells
  foreach {kind pattern} {flops DFF* buffers BUF* inverters INV* ties TIE* clock_gates ICG*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  }
}
set report [open $::env(REPORT_DIR)/synth_cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %7d" $kind $count]
}
close $report

# measured area, each flop at the size of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The outline is frozen, so later netlists and the ECO keep the top level's view of the
# block. Utilization is reported against it.
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set row 0.27
set site 0.054
if {abs($width / $site - round($width / $site)) > 1e-6 || abs($height / $row - round($height / $row)) > 1e-6} {
  error "core $width x $height is not a whole number of sites and rows"
}
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set tap_total [expr {($height / $row) * ($width / $::env(TAP_DISTANCE) + 2) * $tap_area}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $report [format "macro area                 %10.1f um2" $macro_area]
puts $report [format "tap area (estimate)        %10.1f um2" $tap_total]
puts $report [format "core                       %10.3f x %.3f um" $width $height]
puts $report [format "die                        %10.3f x %.3f um" $die_width $die_height]
puts $report [format "die area                   %10.1f um2" [expr {$die_width * $die_height}]]
puts $report [format "utilization                %10.1f %%" [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]
close $report

write_db $::env(OUT_DB)
