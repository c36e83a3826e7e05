source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks clk_core] period]
set ring_period [get_property [get_clocks clk_ring] period]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {vtx_ready prim_ready ring_out_* scan_out*}]
set_load 10 [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wlast axi_wdata* axi_wstrb* axi_bready}]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# vertex and primitive streams, from the abutting geometry pipe
set streams_in [get_ports {vtx_valid vtx_data* prim_valid prim_data* prim_last}]
set streams_out [get_ports {vtx_ready prim_ready}]
set_input_delay {*}$core -max 375 $streams_in
set_input_delay {*}$core -min 0 $streams_in
set_output_delay {*}$core -max 375 $streams_out
set_output_delay {*}$core -min 0 $streams_out

# AXI write master, to the fabric stop across the GPU
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_out [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awcache* axi_awprot* axi_wvalid axi_wlast axi_wdata* axi_wstrb* axi_bready}]
set_input_delay {*}$core -max 470 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 470 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# reclamation fences
set_input_delay {*}$core -max 420 [get_ports fence_valid]
set_input_delay {*}$core -min 0 [get_ports fence_valid]

# register ring on clk_ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan chains 0 to 15 run on clk_core and chain 16 on clk_ring. Their ports get 40% of the
# period, as the register ring does.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]
