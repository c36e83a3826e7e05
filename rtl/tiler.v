module tiler #(
  parameter LANES = 2
) (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,

  input          vtx_valid,
  output         vtx_ready,
  input  [255:0] vtx_data,

  input          prim_valid,
  output         prim_ready,
  input  [95:0]  prim_data,
  input          prim_last,

  output         axi_awvalid,
  input          axi_awready,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [3:0]   axi_awcache,
  output [2:0]   axi_awprot,
  output         axi_wvalid,
  input          axi_wready,
  output         axi_wlast,
  output [511:0] axi_wdata,
  output [63:0]  axi_wstrb,
  input          axi_bvalid,
  output         axi_bready,
  input  [1:0]   axi_bresp,

  input          fence_valid,

  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  input          scan_en,
  input          test_mode,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  // resets
  wire core_rst_port;
  wire core_rst;
  wire ring_rst_port;
  wire ring_rst;
  wire ring_reset_seen;

  tiler_rst_sync core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_port(core_rst_port),
    .rst(core_rst)
  );

  tiler_rst_sync ring_reset (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_port(ring_rst_port),
    .rst(ring_rst)
  );

  // The ring reset port is also synchronised into clk_core, at the same edges as the core reset
  // port, so that a reset of both domains can be told from a core reset alone.
  tiler_rst_sync ring_reset_core (
    .clk(clk_core),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_port(),
    .rst(ring_reset_seen)
  );

  // A reset of both domains is taken only once both ports have been seen low at three edges in a
  // row. With a shorter overlap the fabric is not reset, so the AXI master drains as for a core
  // reset alone.
  reg both_reset_earlier;
  always @(posedge clk_core)
    both_reset_earlier <= core_rst & ring_reset_seen;

  wire both_reset = core_rst & ring_reset_seen & both_reset_earlier;

  // intake to assembler
  wire         vertex_valid;
  wire [255:0] vertex_data;
  wire         vertex_ready;
  wire         prim_out_valid;
  wire         prim_out_ready;
  wire [15:0]  prim_out_index0;
  wire [15:0]  prim_out_index1;
  wire [15:0]  prim_out_index2;
  wire [5:0]   prim_out_x0;
  wire [5:0]   prim_out_x1;
  wire [4:0]   prim_out_y0;
  wire [4:0]   prim_out_y1;
  wire         prim_out_empty;
  wire         prim_out_last;

  // assembler outputs
  wire         vbuf_write;
  wire         vbuf_write_buffer;
  wire [5:0]   vbuf_write_slot;
  wire [255:0] vbuf_write_data;
  wire         commit_valid;
  wire [4:0]   commit_number;
  wire [5:0]   commit_x0;
  wire [5:0]   commit_x1;
  wire [4:0]   commit_y0;
  wire [4:0]   commit_y1;
  wire         commit_empty;
  wire         close_ready;
  wire         close_valid;
  wire         close_buffer;
  wire [6:0]   close_vertices;
  wire [5:0]   close_primitives;
  wire [575:0] close_table;
  wire         close_last;
  wire         index_mismatch;

  // block lines
  wire         block_line_valid;
  wire         block_line_ready;
  wire [21:0]  block_line_offset;
  wire [511:0] block_line_data;
  wire [7:0]   block_line_mask;
  wire         vbuf_ready_for_close;
  wire         block_due;
  wire         vbuf_idle;
  wire         sliced_line_valid;
  wire         sliced_line_ready;
  wire [21:0]  sliced_line_offset;
  wire [511:0] sliced_line_data;
  wire [7:0]   sliced_line_mask;
  wire         block_slice_idle;

  // allocator
  wire [6:0]   region_width;
  wire [5:0]   region_height;
  wire [27:0]  ring_base;
  wire         block_grant_valid;
  wire [21:0]  block_grant_offset;
  wire         region_ready_for_close;
  wire [LANES-1:0] spare_used;
  wire [LANES-1:0] spare_grant_valid;
  wire [21:0]  spare_grant_offset;
  wire         spare_drop;
  wire         sweep_valid;
  wire         sweep_write;
  wire [7:0]   sweep_address;
  wire [271:0] sweep_data;
  wire         sweep_read_valid;
  wire [271:0] sweep_read_data;
  wire         header_line_valid;
  wire         header_line_ready;
  wire [21:0]  header_line_offset;
  wire [511:0] header_line_data;
  wire [7:0]   header_line_mask;
  wire         sliced_header_valid;
  wire         sliced_header_ready;
  wire [21:0]  sliced_header_offset;
  wire [511:0] sliced_header_data;
  wire [7:0]   sliced_header_mask;
  wire         header_slice_idle;
  wire         flush;
  wire [5:0]   status_flags;
  wire [4:0]   status_fences;
  wire [31:0]  status_regions;
  wire [21:0]  status_last_header;
  wire [21:0]  status_tail;
  wire [21:0]  status_head;

  // binner and lanes
  wire             binner_ready_for_close;
  wire             binner_idle;
  wire [LANES-1:0] issue_valid;
  wire [6*LANES-1:0]  issue_x;
  wire [5*LANES-1:0]  issue_y;
  wire [32*LANES-1:0] issue_mask;
  wire [21:0]      walk_block;
  wire             walk_ready;
  wire [7:0]       bank_ready;
  wire [3:0]       line_ready;
  wire [LANES-1:0] lane_ready;
  wire [LANES-1:0] issuing;
  wire [LANES-1:0] lane_idle;

  wire [LANES-1:0]    read_valid;
  wire [3*LANES-1:0]  read_bank;
  wire [8*LANES-1:0]  read_address;
  wire [34*LANES-1:0] read_state;
  wire [LANES-1:0]    write_valid;
  wire [3*LANES-1:0]  write_bank;
  wire [8*LANES-1:0]  write_address;
  wire [34*LANES-1:0] write_state;
  wire                xbar_idle;

  wire [LANES-1:0]    line_write_valid;
  wire [2*LANES-1:0]  line_write_sram;
  wire [4*LANES-1:0]  line_write_slot;
  wire [22*LANES-1:0] line_write_chunk;
  wire [3*LANES-1:0]  line_write_word;
  wire [32*LANES-1:0] line_write_mask;
  wire [22*LANES-1:0] line_write_next;

  // combiner and AXI
  wire         tile_line_valid;
  wire         tile_line_ready;
  wire [21:0]  tile_line_offset;
  wire [511:0] tile_line_data;
  wire [7:0]   tile_line_mask;
  wire         comb_idle;
  wire         writes_idle;
  wire         lines_idle;
  wire         bresp_error;

  // ring crossings
  wire         config_request;
  wire         config_acknowledge;
  wire         held_enable;
  wire         held_clear;
  wire [27:0]  held_ring_base;
  wire [16:0]  held_ring_size;
  wire [21:0]  held_threshold;
  wire [6:0]   held_width;
  wire [5:0]   held_height;
  wire         config_enable;
  wire         config_clear;
  wire [27:0]  config_ring_base;
  wire [16:0]  config_ring_size;
  wire [21:0]  config_threshold;
  wire [6:0]   config_width;
  wire [5:0]   config_height;
  wire         status_request;
  wire         status_acknowledge;
  wire [5:0]   held_flags;
  wire [4:0]   held_fences;
  wire [31:0]  held_regions;
  wire [21:0]  held_last_header;
  wire [21:0]  held_tail;
  wire [21:0]  held_head;

  assign close_ready = region_ready_for_close & vbuf_ready_for_close & binner_ready_for_close;
  assign block_due = region_ready_for_close & ~vbuf_ready_for_close & binner_ready_for_close;

  tiler_intake intake (
    .clk(clk_core),
    .rst_port(core_rst_port),
    .rst(core_rst),
    .vtx_valid(vtx_valid),
    .vtx_data(vtx_data),
    .vtx_ready(vtx_ready),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .prim_last(prim_last),
    .prim_ready(prim_ready),
    .vertex_valid(vertex_valid),
    .vertex_data(vertex_data),
    .vertex_ready(vertex_ready),
    .prim_out_valid(prim_out_valid),
    .prim_out_ready(prim_out_ready),
    .prim_out_index0(prim_out_index0),
    .prim_out_index1(prim_out_index1),
    .prim_out_index2(prim_out_index2),
    .prim_out_x0(prim_out_x0),
    .prim_out_x1(prim_out_x1),
    .prim_out_y0(prim_out_y0),
    .prim_out_y1(prim_out_y1),
    .prim_out_empty(prim_out_empty),
    .prim_out_last(prim_out_last)
  );

  tiler_asm assembler (
    .clk(clk_core),
    .rst(core_rst),
    .test_mode(test_mode),
    .vertex_valid(vertex_valid),
    .vertex_data(vertex_data),
    .vertex_ready(vertex_ready),
    .prim_out_valid(prim_out_valid),
    .prim_out_ready(prim_out_ready),
    .prim_out_index0(prim_out_index0),
    .prim_out_index1(prim_out_index1),
    .prim_out_index2(prim_out_index2),
    .prim_out_x0(prim_out_x0),
    .prim_out_x1(prim_out_x1),
    .prim_out_y0(prim_out_y0),
    .prim_out_y1(prim_out_y1),
    .prim_out_empty(prim_out_empty),
    .prim_out_last(prim_out_last),
    .vbuf_write(vbuf_write),
    .vbuf_write_buffer(vbuf_write_buffer),
    .vbuf_write_slot(vbuf_write_slot),
    .vbuf_write_data(vbuf_write_data),
    .commit_valid(commit_valid),
    .commit_number(commit_number),
    .commit_x0(commit_x0),
    .commit_x1(commit_x1),
    .commit_y0(commit_y0),
    .commit_y1(commit_y1),
    .commit_empty(commit_empty),
    .close_ready(close_ready),
    .close_valid(close_valid),
    .close_buffer(close_buffer),
    .close_vertices(close_vertices),
    .close_primitives(close_primitives),
    .close_table(close_table),
    .close_last(close_last),
    .index_mismatch(index_mismatch),
    .asm_idle()
  );

  tiler_vbuf vertex_buffers (
    .clk(clk_core),
    .rst(core_rst),
    .vbuf_write(vbuf_write),
    .vbuf_write_buffer(vbuf_write_buffer),
    .vbuf_write_slot(vbuf_write_slot),
    .vbuf_write_data(vbuf_write_data),
    .close_valid(close_valid),
    .close_buffer(close_buffer),
    .close_vertices(close_vertices),
    .close_primitives(close_primitives),
    .close_table(close_table),
    .block_grant_valid(block_grant_valid),
    .block_grant_offset(block_grant_offset),
    .block_line_valid(block_line_valid),
    .block_line_ready(block_line_ready),
    .block_line_offset(block_line_offset),
    .block_line_data(block_line_data),
    .block_line_mask(block_line_mask),
    .vbuf_ready_for_close(vbuf_ready_for_close),
    .vbuf_idle(vbuf_idle)
  );

  tiler_binner #(
    .LANES(LANES)
  ) binner (
    .clk(clk_core),
    .rst(core_rst),
    .region_width(region_width),
    .region_height(region_height),
    .commit_valid(commit_valid),
    .commit_number(commit_number),
    .commit_x0(commit_x0),
    .commit_x1(commit_x1),
    .commit_y0(commit_y0),
    .commit_y1(commit_y1),
    .commit_empty(commit_empty),
    .close_valid(close_valid),
    .block_grant_valid(block_grant_valid),
    .block_grant_offset(block_grant_offset),
    .binner_ready_for_close(binner_ready_for_close),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_mask(issue_mask),
    .walk_block(walk_block),
    .bank_ready(bank_ready),
    .line_ready(line_ready),
    .lane_ready(lane_ready),
    .issuing(issuing),
    .walk_ready(walk_ready),
    .binner_idle(binner_idle)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      tiler_lane append_lane (
        .clk(clk_core),
        .rst(core_rst),
        .test_mode(test_mode),
        .issue_valid(issue_valid[lane]),
        .issue_x(issue_x[6 * lane +: 6]),
        .issue_y(issue_y[5 * lane +: 5]),
        .issue_mask(issue_mask[32 * lane +: 32]),
        .issuing(issuing[lane]),
        .read_valid(read_valid[lane]),
        .read_bank(read_bank[3 * lane +: 3]),
        .read_address(read_address[8 * lane +: 8]),
        .read_state(read_state[34 * lane +: 34]),
        .write_valid(write_valid[lane]),
        .write_bank(write_bank[3 * lane +: 3]),
        .write_address(write_address[8 * lane +: 8]),
        .write_state(write_state[34 * lane +: 34]),
        .line_write_valid(line_write_valid[lane]),
        .line_write_sram(line_write_sram[2 * lane +: 2]),
        .line_write_slot(line_write_slot[4 * lane +: 4]),
        .line_write_chunk(line_write_chunk[22 * lane +: 22]),
        .line_write_word(line_write_word[3 * lane +: 3]),
        .line_write_mask(line_write_mask[32 * lane +: 32]),
        .line_write_next(line_write_next[22 * lane +: 22]),
        .spare_used(spare_used[lane]),
        .spare_grant_valid(spare_grant_valid[lane]),
        .spare_grant_offset(spare_grant_offset),
        .spare_drop(spare_drop),
        .lane_ready(lane_ready[lane]),
        .lane_idle(lane_idle[lane])
      );
    end
  endgenerate

  tiler_xbar #(
    .LANES(LANES)
  ) crossbar (
    .clk(clk_core),
    .rst(core_rst),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_state(read_state),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_state(write_state),
    .bank_ready(bank_ready),
    .sweep_valid(sweep_valid),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .sweep_data(sweep_data),
    .sweep_read_valid(sweep_read_valid),
    .sweep_read_data(sweep_read_data),
    .xbar_idle(xbar_idle)
  );

  tiler_comb #(
    .LANES(LANES)
  ) combiner (
    .clk(clk_core),
    .rst(core_rst),
    .line_write_valid(line_write_valid),
    .line_write_sram(line_write_sram),
    .line_write_slot(line_write_slot),
    .line_write_chunk(line_write_chunk),
    .line_write_word(line_write_word),
    .line_write_mask(line_write_mask),
    .line_write_next(line_write_next),
    .walk_block(walk_block),
    .walk_ready(walk_ready),
    .line_ready(line_ready),
    .tile_line_valid(tile_line_valid),
    .tile_line_ready(tile_line_ready),
    .tile_line_offset(tile_line_offset),
    .tile_line_data(tile_line_data),
    .tile_line_mask(tile_line_mask),
    .flush(flush),
    .comb_idle(comb_idle)
  );

  // line slices on the long runs to the east edge
  tiler_line_slice #(
    .WIDTH(542)
  ) block_slice (
    .clk(clk_core),
    .rst_port(core_rst_port),
    .rst(core_rst),
    .in_valid(block_line_valid),
    .in_ready(block_line_ready),
    .in_data({block_line_offset, block_line_mask, block_line_data}),
    .out_valid(sliced_line_valid),
    .out_ready(sliced_line_ready),
    .out_data({sliced_line_offset, sliced_line_mask, sliced_line_data}),
    .idle(block_slice_idle)
  );

  tiler_line_slice #(
    .WIDTH(542)
  ) header_slice (
    .clk(clk_core),
    .rst_port(core_rst_port),
    .rst(core_rst),
    .in_valid(header_line_valid),
    .in_ready(header_line_ready),
    .in_data({header_line_offset, header_line_mask, header_line_data}),
    .out_valid(sliced_header_valid),
    .out_ready(sliced_header_ready),
    .out_data({sliced_header_offset, sliced_header_mask, sliced_header_data}),
    .idle(header_slice_idle)
  );

  assign lines_idle = writes_idle & block_slice_idle & header_slice_idle;

  tiler_axi write_master (
    .clk(clk_core),
    .rst_port(core_rst_port),
    .rst(core_rst),
    .full_reset(both_reset),
    .ring_base(ring_base),
    .block_due(block_due),
    .block_line_valid(sliced_line_valid),
    .block_line_ready(sliced_line_ready),
    .block_line_offset(sliced_line_offset),
    .block_line_data(sliced_line_data),
    .block_line_mask(sliced_line_mask),
    .tile_line_valid(tile_line_valid),
    .tile_line_ready(tile_line_ready),
    .tile_line_offset(tile_line_offset),
    .tile_line_data(tile_line_data),
    .tile_line_mask(tile_line_mask),
    .header_line_valid(sliced_header_valid),
    .header_line_ready(sliced_header_ready),
    .header_line_offset(sliced_header_offset),
    .header_line_data(sliced_header_data),
    .header_line_mask(sliced_header_mask),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .writes_idle(writes_idle),
    .bresp_error(bresp_error)
  );

  tiler_alloc #(
    .LANES(LANES)
  ) allocator (
    .clk(clk_core),
    .rst_port(core_rst_port),
    .rst(core_rst),
    .fence_valid(fence_valid),
    .config_enable(config_enable),
    .config_ring_base(config_ring_base),
    .config_ring_size(config_ring_size),
    .config_threshold(config_threshold),
    .config_width(config_width),
    .config_height(config_height),
    .config_clear(config_clear),
    .region_width(region_width),
    .region_height(region_height),
    .ring_base(ring_base),
    .close_valid(close_valid),
    .close_vertices(close_vertices),
    .close_last(close_last),
    .block_grant_valid(block_grant_valid),
    .block_grant_offset(block_grant_offset),
    .region_ready_for_close(region_ready_for_close),
    .spare_used(spare_used),
    .spare_grant_valid(spare_grant_valid),
    .spare_grant_offset(spare_grant_offset),
    .spare_drop(spare_drop),
    .binner_idle(binner_idle),
    .lane_idle(lane_idle),
    .xbar_idle(xbar_idle),
    .comb_idle(comb_idle),
    .vbuf_idle(vbuf_idle),
    .writes_idle(lines_idle),
    .sweep_valid(sweep_valid),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .sweep_data(sweep_data),
    .sweep_read_valid(sweep_read_valid),
    .sweep_read_data(sweep_read_data),
    .header_line_valid(header_line_valid),
    .header_line_ready(header_line_ready),
    .header_line_offset(header_line_offset),
    .header_line_data(header_line_data),
    .header_line_mask(header_line_mask),
    .flush(flush),
    .index_mismatch(index_mismatch),
    .bresp_error(bresp_error),
    .status_flags(status_flags),
    .status_fences(status_fences),
    .status_regions(status_regions),
    .status_last_header(status_last_header),
    .status_tail(status_tail),
    .status_head(status_head)
  );

  tiler_ring_core ring_core (
    .clk(clk_core),
    .rst(core_rst),
    .full_reset(both_reset),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .held_enable(held_enable),
    .held_clear(held_clear),
    .held_ring_base(held_ring_base),
    .held_ring_size(held_ring_size),
    .held_threshold(held_threshold),
    .held_width(held_width),
    .held_height(held_height),
    .config_enable(config_enable),
    .config_clear(config_clear),
    .config_ring_base(config_ring_base),
    .config_ring_size(config_ring_size),
    .config_threshold(config_threshold),
    .config_width(config_width),
    .config_height(config_height),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_flags(status_flags),
    .status_fences(status_fences),
    .status_regions(status_regions),
    .status_last_header(status_last_header),
    .status_tail(status_tail),
    .status_head(status_head),
    .held_flags(held_flags),
    .held_fences(held_fences),
    .held_regions(held_regions),
    .held_last_header(held_last_header),
    .held_tail(held_tail),
    .held_head(held_head)
  );

  tiler_ring ring_node (
    .clk(clk_ring),
    .rst_port(ring_rst_port),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .config_enable(held_enable),
    .config_clear(held_clear),
    .config_ring_base(held_ring_base),
    .config_ring_size(held_ring_size),
    .config_threshold(held_threshold),
    .config_width(held_width),
    .config_height(held_height),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_flags(held_flags),
    .status_fences(held_fences),
    .status_regions(held_regions),
    .status_last_header(held_last_header),
    .status_tail(held_tail),
    .status_head(held_head)
  );

  // scan chains are stitched at scan insertion
  assign scan_out = 17'd0;

endmodule
