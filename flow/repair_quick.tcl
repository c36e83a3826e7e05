# Repair for CI: the stage's own script without its setup repair. The quick placement has no
# timing-driven pass, so its worst path starts about 500 ps short, and setup repair took most of
# the stage: 764 s with only the worst endpoint repaired and 879 s with a fifth of them, where the
# electrical repair ahead of it took under 4 minutes.
# CI checks that the scripts run and that the own checks catch their faults, not the repaired
# slack; the electrical repair and the rest of the script still run.
rename repair_timing repair_timing_full
proc repair_timing {args} {
  puts "repair_timing skipped for CI: $args"
}
source flow/repair.tcl
