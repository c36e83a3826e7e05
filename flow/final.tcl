source flow/setup.tcl
set block [ord::get_db_block]

# filler after routing, since filler cells have no signal pins
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# database and DEF first, since extraction drops the router's patches
set final [file dirname $::env(OUT_DB)]
file mkdir $final
write_db $::env(OUT_DB)
write_def $final/tiler.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/tiler.v

source flow/timing_tree.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/tiler.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/tiler.spef
}
source flow/route_report.tcl
