source flow/setup.tcl
source flow/timing.tcl
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

repair_design
report_worst_slack -max
report_tns -max

# Setup repair at the slow corner. The margin is taken above zero slack, and the share of
# failing endpoints that also get repaired bounds the run time.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT)
report_worst_slack -max
report_tns -max
global_connect

write_db $::env(OUT_DB)
