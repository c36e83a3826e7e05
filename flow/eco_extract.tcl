source flow/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

# write_spef only warns when nothing was extracted
file mkdir [file dirname $::env(SPEF)]
file delete -force $::env(SPEF)
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "no parasitics were extracted from $::env(IN_DB)"
}
