module tiler_alloc #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_port,
  input                  rst,

  input                  fence_valid,

  input                  config_enable,
  input      [27:0]      config_ring_base,
  input      [16:0]      config_ring_size,
  input      [21:0]      config_threshold,
  input      [6:0]       config_width,
  input      [5:0]       config_height,
  input                  config_clear,

  output     [6:0]       region_width,
  output     [5:0]       region_height,
  output reg [27:0]      ring_base,

  input                  close_valid,
  input      [6:0]       close_vertices,
  input                  close_last,
  output reg             block_grant_valid,
  output     [21:0]      block_grant_offset,
  output                 region_ready_for_close,

  input      [LANES-1:0] spare_used,
  output reg [LANES-1:0] spare_grant_valid,
  output     [21:0]      spare_grant_offset,
  output                 spare_drop,

  input                  binner_idle,
  input      [LANES-1:0] lane_idle,
  input                  xbar_idle,
  input                  comb_idle,
  input                  vbuf_idle,
  input                  writes_idle,

  output                 sweep_valid,
  output                 sweep_write,
  output     [7:0]       sweep_address,
  output     [271:0]     sweep_data,
  input                  sweep_read_valid,
  input      [271:0]     sweep_read_data,

  output                 header_line_valid,
  input                  header_line_ready,
  output     [21:0]      header_line_offset,
  output     [511:0]     header_line_data,
  output     [7:0]       header_line_mask,
  output                 flush,

  input                  index_mismatch,
  input                  bresp_error,

  output     [5:0]       status_flags,
  output     [4:0]       status_fences,
  output     [31:0]      status_regions,
  output     [21:0]      status_last_header,
  output     [21:0]      status_tail,
  output reg [21:0]      status_head
);

  // ring position: tail may equal size, and then the next grant starts at 0
  reg [22:0] size;
  reg [22:0] tail;
  reg [22:0] room;
  reg [22:0] free;
  reg [23:0] avail;

  reg        big_valid;
  reg        big_block;
  reg [11:0] big_chunks;

  reg [LANES-1:0]   spare_wanted;
  reg [2*LANES-1:0] spare_owed;

  reg [21:0] grant_offset;
  reg        region_granted;

  reg        used_valid;
  reg [11:0] used_chunks;
  reg [22:0] used_skip;
  reg [22:0] region_used;

  reg        sticky_mismatch;
  reg        sticky_stray;
  reg        sticky_axi;

  wire        restart;
  wire        region_request;
  wire [11:0] region_chunks;
  wire        spare_enable;
  wire        push_valid;
  wire        push_ready;
  wire        release_valid;
  wire [21:0] release_end;
  wire [22:0] release_chunks;
  wire        stray;
  wire [4:0]  fence_count;
  wire        region_open;
  wire        last_failed;
  wire        last_partial;

  wire [21:0] end_offset = (room == 23'd0) ? 22'd0 : tail[21:0];

  // spare candidates, lowest lane first
  wire [LANES-1:0] spare_candidates = spare_wanted & {LANES{spare_enable}};
  wire [LANES-1:0] spare_select = spare_candidates & ~(spare_candidates - {{(LANES-1){1'b0}}, 1'b1});
  wire             spare_any = |spare_candidates;

  // grant checks for both sizes in parallel, so the size select stays out of the loop
  wire [23:0] big_n = {12'd0, big_chunks};
  wire [23:0] room_after = {1'b0, room} - big_n;
  wire [23:0] free_after = {1'b0, free} - big_n;
  wire [24:0] avail_after = {avail[23], avail} - {1'b0, big_n};
  wire        big_fits = ~room_after[23];
  wire        big_ok = big_fits ? ~free_after[23] : ~avail_after[24];
  wire        spare_fits = (room != 23'd0);
  wire        spare_ok = spare_fits ? (free != 23'd0) : (~avail[23] & (avail != 24'd0));

  wire grant_spare = spare_any & spare_ok;
  wire grant_big = ~spare_any & big_valid & big_ok;
  wire grant_fit = spare_any ? spare_fits : big_fits;
  wire grant_any = grant_spare | grant_big;

  // Released chunks join the free count at the edge after the release, whatever is granted.
  // Both outcomes of a grant are summed ahead of it, so only the select waits for the grant.
  wire [22:0] release_amount = release_valid ? release_chunks : 23'd0;
  wire [22:0] n = spare_any ? 23'd1 : {11'd0, big_chunks};

  wire [22:0] tail_fit = tail + n;
  wire [22:0] room_fit = room - n;
  wire [22:0] room_wrap = size - n;
  wire [22:0] free_none = free + release_amount;
  wire [22:0] free_fit = free - n + release_amount;
  wire [23:0] free_wrap = avail - {1'b0, n} + {1'b0, release_amount};
  wire [23:0] avail_none = avail + {1'b0, release_amount};
  wire [23:0] avail_wrap = avail - {1'b0, size} + {1'b0, release_amount};

  always @(posedge clk) begin
    if (rst) begin
      size <= 23'd0;
      tail <= 23'd0;
      room <= 23'd0;
      free <= 23'd0;
      avail <= 24'd0;
      ring_base <= 28'd0;
      status_head <= 22'd0;
    end else if (restart) begin
      size <= {config_ring_size, 6'd0};
      tail <= 23'd0;
      room <= {config_ring_size, 6'd0};
      free <= {config_ring_size, 6'd0};
      avail <= 24'd0;
      ring_base <= config_ring_base;
      status_head <= 22'd0;
    end else begin
      if (grant_any & grant_fit) begin
        tail <= tail_fit;
        room <= room_fit;
        free <= free_fit;
        avail <= avail_none;
      end else if (grant_any) begin
        tail <= n;
        room <= room_wrap;
        free <= free_wrap[22:0];
        avail <= avail_wrap;
      end else begin
        free <= free_none;
        avail <= avail_none;
      end
      if (release_valid)
        status_head <= release_end;
    end
  end

  // requests
  always @(posedge clk) begin
    if (rst) begin
      big_valid <= 1'b0;
    end else begin
      if (region_request | close_valid)
        big_valid <= 1'b1;
      else if (grant_big)
        big_valid <= 1'b0;
    end
  end

  // Each lane is owed a refill for every spare it uses, and three after a drop. A grant comes
  // off the count at once, so one lane can be refilled in consecutive cycles. Both outcomes of
  // the grant are formed ahead of it, which keeps the grant loop's select out of the adder.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : owed
      wire [1:0] kept = spare_owed[2*lane +: 2] + {1'b0, spare_used[lane]};
      wire [1:0] left = kept - 2'd1;
      wire       granted = spare_select[lane] & grant_spare;
      always @(posedge clk) begin
        if (rst | spare_drop) begin
          spare_owed[2*lane +: 2] <= 2'd3;
          spare_wanted[lane] <= 1'b1;
        end else begin
          spare_owed[2*lane +: 2] <= granted ? left : kept;
          spare_wanted[lane] <= granted ? (left != 2'd0) : (kept != 2'd0);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (region_request) begin
      big_block <= 1'b0;
      big_chunks <= region_chunks;
    end else if (close_valid) begin
      big_block <= 1'b1;
      big_chunks <= 12'd2 + {6'd0, close_vertices[6:1]} + {11'd0, close_vertices[0]};
    end
  end

  // grants
  always @(posedge clk) begin
    if (rst) begin
      spare_grant_valid <= {LANES{1'b0}};
      block_grant_valid <= 1'b0;
      region_granted <= 1'b0;
    end else begin
      spare_grant_valid <= spare_select & {LANES{grant_spare}};
      block_grant_valid <= grant_big & big_block;
      region_granted <= grant_big & ~big_block;
    end
  end

  always @(posedge clk) begin
    if (grant_any)
      grant_offset <= grant_fit ? tail[21:0] : 22'd0;
  end

  assign block_grant_offset = grant_offset;
  assign spare_grant_offset = grant_offset;

  // chunks of the region, skipped ones at the ring end included
  always @(posedge clk) begin
    if (rst) begin
      used_valid <= 1'b0;
      region_used <= 23'd0;
    end else begin
      used_valid <= grant_any;
      if (region_request)
        region_used <= 23'd0;
      else if (used_valid)
        region_used <= region_used + used_skip + {11'd0, used_chunks};
    end
  end

  always @(posedge clk) begin
    if (grant_any) begin
      used_chunks <= n[11:0];
      used_skip <= grant_fit ? 23'd0 : room;
    end
  end

  // sticky status
  always @(posedge clk) begin
    if (rst) begin
      sticky_mismatch <= 1'b0;
      sticky_stray <= 1'b0;
      sticky_axi <= 1'b0;
    end else begin
      sticky_mismatch <= index_mismatch | (sticky_mismatch & ~config_clear);
      sticky_stray <= stray | (sticky_stray & ~config_clear);
      sticky_axi <= bresp_error | (sticky_axi & ~config_clear);
    end
  end

  assign header_line_mask = 8'hFF;
  assign status_flags = {last_partial, last_failed, sticky_axi, sticky_stray, sticky_mismatch, region_open};
  assign status_fences = fence_count;
  assign status_tail = end_offset;

  tiler_alloc_region region (
    .clk(clk),
    .rst(rst),
    .config_enable(config_enable),
    .config_width(config_width),
    .config_height(config_height),
    .config_threshold(config_threshold),
    .width(region_width),
    .height(region_height),
    .restart(restart),
    .fence_count(fence_count),
    .region_request(region_request),
    .region_chunks(region_chunks),
    .region_granted(region_granted),
    .region_offset(grant_offset),
    .block_granted(block_grant_valid),
    .free(free),
    .tail(end_offset),
    .spare_enable(spare_enable),
    .spare_drop(spare_drop),
    .close_valid(close_valid),
    .close_last(close_last),
    .ready_for_close(region_ready_for_close),
    .binner_idle(binner_idle),
    .lanes_idle(&lane_idle),
    .xbar_idle(xbar_idle),
    .comb_idle(comb_idle),
    .vbuf_idle(vbuf_idle),
    .writes_idle(writes_idle),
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
    .flush(flush),
    .bresp_error(bresp_error),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .region_open(region_open),
    .last_failed(last_failed),
    .last_partial(last_partial),
    .regions(status_regions),
    .last_header(status_last_header)
  );

  tiler_alloc_fence fence (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst),
    .fence_valid(fence_valid),
    .push_valid(push_valid),
    .push_end(end_offset),
    .push_chunks(region_used),
    .push_ready(push_ready),
    .release_valid(release_valid),
    .release_end(release_end),
    .release_chunks(release_chunks),
    .stray(stray),
    .count(fence_count)
  );

endmodule
