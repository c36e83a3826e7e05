read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Port delays are resolved against this corner's mean clock arrival, so the parasitics are
# read ahead of the constraints.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
