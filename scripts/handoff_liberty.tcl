read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# loads come before the parasitics, since a load set after them is not timed
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name tiler $::env(HANDOFF_LIBERTY)
