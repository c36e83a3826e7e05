set constraints [file dirname [info script]]

# clocks, both at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: every flop takes SI
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate and passes the reset ports straight to the logic
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints tiler_derate.sdc]
source [file join $constraints tiler_ports.sdc]
source [file join $constraints tiler_crossings.sdc]
