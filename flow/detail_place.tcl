source flow/setup.tcl
source flow/timing.tcl
set block [ord::get_db_block]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUT_DB)

source flow/report.tcl
source flow/images.tcl
