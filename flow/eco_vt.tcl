# The frozen flow's Vt stage (flow/vt_repair.tcl) on the ECO's rerouted database, timed with the
# updated kit's Liberty and the parasitics of the updated extraction rules. Its SLVT twins must
# also avoid the cells that the kit update bans, so those join the stage's don't-use patterns.
source flow/banned_cells.tcl
set kit_db [odb::dbDatabase_create]
odb::read_db $kit_db $::env(IN_DB)
set ::env(PLACE_DONT_USE) [concat $::env(PLACE_DONT_USE) [banned_masters $kit_db]]
odb::dbDatabase_destroy $kit_db
source flow/vt_repair.tcl
