read_db $::env(IN_DB)

# the platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# This runs on the database from before placement, because cells that global placement
# leaves off their rows have open rail pins until they are legalized.
puts "@@ grid"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/ci_grid_$net.rpt} message]} {
    puts "grid $net failed $message"
  } else {
    puts "grid $net connected"
  }
}
puts "@@ end grid"
