set core_period [get_property [get_clocks clk_core] period]
set ring_period [get_property [get_clocks clk_ring] period]

# resets

# rst_core_n is asynchronous and is taken only by its two-flop synchroniser, or by the test
# bypass, so it is bounded by one clk_core period instead of a port delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# the synchroniser accepts rst_core_n at any alignment to clk_core, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous and is taken only by its two-flop synchronisers in clk_ring and
# clk_core, or by the test bypass, so it is bounded by one clk_ring period instead of a port delay.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# The clk_core synchroniser tells a reset of both domains by counting the edges at which it and
# the core reset's synchroniser both see their port low, so it takes rst_ring_n within one
# clk_core period, as the other takes rst_core_n. A clk_ring period would let it see up to ten
# edges fewer than the pins hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_cells ring_reset_core?first*]
# the synchronisers accept rst_ring_n at any alignment to their clocks, so it has no hold check
set_false_path -hold -from [get_ports rst_ring_n]

# configuration, ring to core

set config_request [get_cells ring_node?config_request*]
set config_request_seen [get_cells ring_core?request_sync?stage*]
# The request is synchronised into clk_core. One clk_core period bounds its skew against the
# held words, which the core captures two edges after the request is seen.
set_max_delay $core_period -ignore_clock_latency -from $config_request -to $config_request_seen
# the request synchroniser takes any alignment, so the crossing has no hold check
set_false_path -hold -from $config_request -to $config_request_seen

set config_held [get_cells {ring_node?config_enable* ring_node?config_clear* ring_node?config_ring_base*
  ring_node?config_ring_size* ring_node?config_threshold* ring_node?config_width* ring_node?config_height*}]
set config_capture [get_cells {ring_core?config_enable* ring_core?config_clear* ring_core?config_ring_base*
  ring_core?config_ring_size* ring_core?config_threshold* ring_core?config_width* ring_core?config_height*}]
# The configuration words are held from before the request rises until the acknowledge has
# been seen, so one clk_core period bounds them against the request.
set_max_delay $core_period -ignore_clock_latency -from $config_held -to $config_capture
# held words are stable whenever the core captures them, so the crossing has no hold check
set_false_path -hold -from $config_held -to $config_capture

set config_acknowledge [get_cells ring_core?config_acknowledge*]
set config_acknowledge_seen [get_cells ring_node?acknowledge_sync?stage*]
# The acknowledge is synchronised into clk_ring, bounded by one clk_core period like every
# other word of the crossing.
set_max_delay $core_period -ignore_clock_latency -from $config_acknowledge -to $config_acknowledge_seen
# the acknowledge synchroniser takes any alignment, so the crossing has no hold check
set_false_path -hold -from $config_acknowledge -to $config_acknowledge_seen

# status, core to ring

set status_request [get_cells ring_core?status_request*]
set status_request_seen [get_cells ring_node?status_sync?stage*]
# The status request is synchronised into clk_ring. One clk_core period bounds its skew
# against the held status words.
set_max_delay $core_period -ignore_clock_latency -from $status_request -to $status_request_seen
# the request synchroniser takes any alignment, so the crossing has no hold check
set_false_path -hold -from $status_request -to $status_request_seen

set status_held [get_cells ring_core?held_*]
set status_capture [get_cells {ring_node?flags* ring_node?fences* ring_node?regions*
  ring_node?last_header* ring_node?tail* ring_node?head*}]
# The status words are held from before the request rises until the acknowledge has been
# seen, so one clk_core period bounds them against the request.
set_max_delay $core_period -ignore_clock_latency -from $status_held -to $status_capture
# held words are stable whenever the ring node captures them, so the crossing has no hold check
set_false_path -hold -from $status_held -to $status_capture

set status_acknowledge [get_cells ring_node?status_acknowledge*]
set status_acknowledge_seen [get_cells ring_core?acknowledge_sync?stage*]
# The status acknowledge is synchronised back into clk_core, bounded by one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from $status_acknowledge -to $status_acknowledge_seen
# the acknowledge synchroniser takes any alignment, so the crossing has no hold check
set_false_path -hold -from $status_acknowledge -to $status_acknowledge_seen
