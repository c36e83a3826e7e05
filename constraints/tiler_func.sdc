set constraints [file dirname [info script]]

# clocks
create_clock -name clk_core -period 937.5 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional operation, so every flop takes D
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation, so clock gates follow their enables and resets
# come from the synchronisers
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints tiler_derate.sdc]
source [file join $constraints tiler_ports.sdc]
source [file join $constraints tiler_crossings.sdc]
