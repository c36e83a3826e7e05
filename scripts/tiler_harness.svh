  wire vtx_ready;
  wire prim_ready;
  wire axi_awvalid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  wire axi_wlast;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_bready;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [16:0] scan_out;

  tiler dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_last(prim_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wlast(axi_wlast),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .fence_valid(fence_valid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
