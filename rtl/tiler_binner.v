module tiler_binner #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst,

  input      [6:0]          region_width,
  input      [5:0]          region_height,

  input                     commit_valid,
  input      [4:0]          commit_number,
  input      [5:0]          commit_x0,
  input      [5:0]          commit_x1,
  input      [4:0]          commit_y0,
  input      [4:0]          commit_y1,
  input                     commit_empty,
  input                     close_valid,

  input                     block_grant_valid,
  input      [21:0]         block_grant_offset,

  output reg                binner_ready_for_close,

  output reg [LANES-1:0]    issue_valid,
  output reg [6*LANES-1:0]  issue_x,
  output reg [5*LANES-1:0]  issue_y,
  output reg [32*LANES-1:0] issue_mask,
  output reg [21:0]         walk_block,
  output     [LANES-1:0]    issuing,

  input      [7:0]          bank_ready,
  input      [3:0]          line_ready,
  input      [LANES-1:0]    lane_ready,
  input                     walk_ready,

  output                    binner_idle
);

  localparam GROUPS = (64 + LANES - 1) / LANES;

  // commit and close, registered
  reg       entry_valid;
  reg [4:0] entry_number;
  reg [5:0] entry_x0;
  reg [5:0] entry_x1;
  reg [4:0] entry_y0;
  reg [4:0] entry_y1;
  reg       entry_empty;
  reg       entry_close;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_close <= 1'b0;
    end else begin
      entry_valid <= commit_valid;
      entry_close <= close_valid;
    end
  end

  always @(posedge clk) begin
    if (commit_valid) begin
      entry_number <= commit_number;
      entry_x0 <= commit_x0;
      entry_x1 <= commit_x1;
      entry_y0 <= commit_y0;
      entry_y1 <= commit_y1;
      entry_empty <= commit_empty;
    end
  end

  // The region of a block is known only once the block is granted, so the
  // rectangles are kept as committed and the walk is cut to the region.
  wire       covers = entry_valid & ~entry_empty;

  // open block
  reg         open_used;
  reg [31:0]  open_valid;
  reg [191:0] open_x0;
  reg [191:0] open_x1;
  reg [159:0] open_y0;
  reg [159:0] open_y1;
  reg [31:0]  open_row;
  reg [191:0] open_span_x0;

  // A commit of primitive 0 that meets a close belongs to the next block,
  // any other commit in that cycle to the closing one.
  wire close_first = entry_close & entry_valid & (entry_number == 5'd0) & open_used;

  wire [31:0]  next_valid;
  wire [191:0] next_x0;
  wire [191:0] next_x1;
  wire [159:0] next_y0;
  wire [159:0] next_y1;
  wire [31:0]  next_row;
  wire [191:0] next_span_x0;

  genvar p;
  genvar r;
  generate
    for (p = 0; p < 32; p = p + 1) begin : rect
      wire own = entry_valid & (entry_number == p);
      assign next_valid[p] = (open_valid[p] & ~close_first) | (own & covers);
      assign next_x0[6*p +: 6] = own ? entry_x0 : open_x0[6*p +: 6];
      assign next_x1[6*p +: 6] = own ? entry_x1 : open_x1[6*p +: 6];
      assign next_y0[5*p +: 5] = own ? entry_y0 : open_y0[5*p +: 5];
      assign next_y1[5*p +: 5] = own ? entry_y1 : open_y1[5*p +: 5];
    end

    for (r = 0; r < 32; r = r + 1) begin : row
      wire hit = covers & (entry_y0 <= r) & (entry_y1 >= r);
      wire held = open_row[r] & ~close_first;
      wire [5:0] span_x0 = open_span_x0[6*r +: 6];
      assign next_row[r] = held | hit;
      assign next_span_x0[6*r +: 6] = (hit & ~(held & (span_x0 < entry_x0))) ? entry_x0 : span_x0;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      open_used <= 1'b0;
      open_valid <= 32'd0;
      open_row <= 32'd0;
    end else if (entry_close & ~close_first) begin
      open_used <= 1'b0;
      open_valid <= 32'd0;
      open_row <= 32'd0;
    end else begin
      open_used <= close_first | open_used | entry_valid;
      open_valid <= next_valid;
      open_row <= next_row;
    end
  end

  always @(posedge clk) begin
    open_x0 <= next_x0;
    open_x1 <= next_x1;
    open_y0 <= next_y0;
    open_y1 <= next_y1;
    open_span_x0 <= next_span_x0;
  end

  // closed block
  reg         closed_valid;
  reg         walking;
  reg [31:0]  closed_valid_rect;
  reg [191:0] closed_x0;
  reg [191:0] closed_x1;
  reg [159:0] closed_y0;
  reg [159:0] closed_y1;
  reg [191:0] closed_span_x0;
  reg [31:0]  rows_left;
  reg         granted;
  reg [21:0]  grant_offset;

  always @(posedge clk) begin
    if (entry_close) begin
      closed_valid_rect <= close_first ? open_valid : next_valid;
      closed_x0 <= close_first ? open_x0 : next_x0;
      closed_x1 <= close_first ? open_x1 : next_x1;
      closed_y0 <= close_first ? open_y0 : next_y0;
      closed_y1 <= close_first ? open_y1 : next_y1;
      closed_span_x0 <= close_first ? open_span_x0 : next_span_x0;
    end
  end

  // walk position
  reg              place_valid;
  reg [4:0]        place_y;
  reg [5:0]        place_x;
  reg [5:0]        place_base;
  reg [GROUPS-1:1] place_rest;
  reg [31:0]       place_cover;
  wire             advance;
  reg              candidate_valid;
  reg  [2:0]       issue_quiet;

  // row ahead of the walk
  reg              ahead_valid;
  reg [4:0]        ahead_y;
  reg [5:0]        ahead_x0;
  reg [31:0]       ahead_cover;

  // The combiner keeps the block of each entry as the walk block, so a walk
  // starts only after every append of the last one has reached the combiner
  // (four cycles after its last issue) and the combiner holds one block at most.
  wire        walk_clear = ~candidate_valid & issue_quiet[2] & walk_ready;
  wire        grant_here = granted | block_grant_valid;
  wire        walk_start = closed_valid & ~walking & grant_here & walk_clear;
  wire        place_last = (place_rest == {(GROUPS - 1){1'b0}});
  wire        need_row = walking & (~place_valid | (advance & place_last));
  wire        row_found = (rows_left != 32'd0);
  wire        ahead_load = (walk_start | (walking & (~ahead_valid | need_row))) & row_found;
  wire        walk_done = need_row & ~ahead_valid & ~row_found;

  // first row left, through a log-depth prefix OR rather than a carry chain
  wire [31:0] rows_below [0:5];
  assign rows_below[0] = {rows_left[30:0], 1'b0};
  genvar d;
  generate
    for (d = 0; d < 5; d = d + 1) begin : prefix
      assign rows_below[d + 1] = rows_below[d] | (rows_below[d] << (1 << d));
    end
  endgenerate
  wire [31:0] row_first = rows_left & ~rows_below[5];
  reg  [4:0]  row_y;
  reg  [5:0]  row_x0;
  integer i;
  always @* begin
    row_y = 5'd0;
    row_x0 = 6'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (row_first[i]) begin
        row_y = i;
        row_x0 = closed_span_x0[6*i +: 6];
      end
    end
  end

  // rows inside the region, with a covered tile left of its east edge
  wire [31:0] row_inside;
  generate
    for (r = 0; r < 32; r = r + 1) begin : region_row
      assign row_inside[r] = (r < region_height) & ({1'b0, closed_span_x0[6*r +: 6]} < region_width);
    end
  endgenerate

  wire [31:0] row_cover;
  generate
    for (p = 0; p < 32; p = p + 1) begin : coverage
      assign row_cover[p] = closed_valid_rect[p] & (closed_y0[5*p +: 5] <= row_y) & (closed_y1[5*p +: 5] >= row_y);
    end
  endgenerate

  // Groups are counted from the west end of each row, as LANES-wide steps of
  // the walk, and a group that no rectangle reaches is skipped. Every rectangle
  // that covers the row starts at or east of that end, so the differences
  // below never wrap.
  wire [191:0] ahead_start;
  wire [191:0] ahead_stop;
  generate
    for (p = 0; p < 32; p = p + 1) begin : relative
      assign ahead_start[6*p +: 6] = closed_x0[6*p +: 6] - ahead_x0;
      assign ahead_stop[6*p +: 6] = closed_x1[6*p +: 6] - ahead_x0;
    end
  endgenerate

  // The first row is taken in the cycle that the walk starts, before the
  // region cut reaches rows_left, so it is checked against the region here.
  wire [6:0]        ahead_room = region_width - {1'b0, ahead_x0};
  wire              ahead_inside = ({1'b0, ahead_y} < region_height) & ({1'b0, ahead_x0} < region_width);
  wire [GROUPS-1:1] ahead_groups;
  genvar g;
  generate
    for (g = 1; g < GROUPS; g = g + 1) begin : ahead_group
      localparam [6:0] FIRST = g * LANES;
      localparam [6:0] LAST = g * LANES + LANES - 1;
      wire [31:0] reach;
      for (p = 0; p < 32; p = p + 1) begin : rect
        assign reach[p] = ahead_cover[p] & ({1'b0, ahead_start[6*p +: 6]} <= LAST) & ({1'b0, ahead_stop[6*p +: 6]} >= FIRST);
      end
      assign ahead_groups[g] = (reach != 32'd0) & (FIRST < ahead_room);
    end
  endgenerate

  // next covered group of the row
  wire [GROUPS-1:1] rest_below [0:5];
  assign rest_below[0] = {place_rest[GROUPS-2:1], 1'b0};
  generate
    for (d = 0; d < 5; d = d + 1) begin : rest_prefix
      assign rest_below[d + 1] = rest_below[d] | (rest_below[d] << (1 << d));
    end
  endgenerate
  wire [GROUPS-1:1] rest_first = place_rest & ~rest_below[5];

  wire [6*GROUPS-1:6] rest_step;
  generate
    for (g = 1; g < GROUPS; g = g + 1) begin : step
      localparam [5:0] OFFSET = g * LANES;
      assign rest_step[6*g +: 6] = {6{rest_first[g]}} & OFFSET;
    end
  endgenerate

  reg  [5:0] rest_offset;
  integer j;
  always @* begin
    rest_offset = 6'd0;
    for (j = 1; j < GROUPS; j = j + 1)
      rest_offset = rest_offset | rest_step[6*j +: 6];
  end
  wire [5:0] rest_x = place_base + rest_offset;

  always @(posedge clk) begin
    if (rst) begin
      closed_valid <= 1'b0;
      walking <= 1'b0;
      granted <= 1'b0;
      ahead_valid <= 1'b0;
      place_valid <= 1'b0;
      rows_left <= 32'd0;
    end else begin
      if (entry_close) begin
        closed_valid <= 1'b1;
        rows_left <= close_first ? open_row : next_row;
      end else if (walk_start) begin
        rows_left <= rows_left & row_inside & ~row_first;
      end else if (ahead_load) begin
        rows_left <= rows_left & ~row_first;
      end else if (walk_done) begin
        closed_valid <= 1'b0;
      end
      walking <= walk_start | (walking & ~walk_done);
      granted <= grant_here & ~walk_start;
      if (ahead_load)
        ahead_valid <= 1'b1;
      else if (need_row)
        ahead_valid <= 1'b0;
      if (need_row)
        place_valid <= ahead_valid & ahead_inside;
    end
  end

  always @(posedge clk) begin
    if (block_grant_valid)
      grant_offset <= block_grant_offset;
    if (walk_start)
      walk_block <= granted ? grant_offset : block_grant_offset;
    if (ahead_load) begin
      ahead_y <= row_y;
      ahead_x0 <= row_x0;
      ahead_cover <= row_cover;
    end
    if (need_row) begin
      place_y <= ahead_y;
      place_x <= ahead_x0;
      place_base <= ahead_x0;
      place_rest <= ahead_groups;
      place_cover <= ahead_cover;
    end else if (advance) begin
      place_x <= rest_x;
      place_rest <= place_rest & ~rest_first;
    end
  end

  // tile masks for one group, registered as the issue candidate
  wire [LANES-1:0]    group_valid;
  wire [6*LANES-1:0]  group_x;
  wire [32*LANES-1:0] group_mask;
  reg  [7:0]          group_banks;
  reg  [3:0]          group_srams;
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [6:0] x = {1'b0, place_x} + l;
      wire [31:0] mask;
      for (p = 0; p < 32; p = p + 1) begin : rect
        assign mask[p] = place_cover[p] & ({1'b0, closed_x0[6*p +: 6]} <= x) & ({1'b0, closed_x1[6*p +: 6]} >= x);
      end
      assign group_valid[l] = (x < region_width) & (mask != 32'd0);
      assign group_x[6*l +: 6] = x[5:0];
      assign group_mask[32*l +: 32] = mask;
    end
  endgenerate

  integer k;
  always @* begin
    group_banks = 8'd0;
    group_srams = 4'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      if (group_valid[k]) begin
        group_banks[{group_x[6*k + 2] ^ place_y[0], group_x[6*k +: 2]}] = 1'b1;
        group_srams[group_x[6*k +: 2]] = 1'b1;
      end
    end
  end

  reg [LANES-1:0]     candidate_lanes;
  reg [6*LANES-1:0]   candidate_x;
  reg [4:0]           candidate_y;
  reg [32*LANES-1:0]  candidate_mask;
  reg [7:0]           candidate_banks;
  reg [3:0]           candidate_srams;
  reg [7:0]           recent_banks;

  // All lanes of a group issue together. A bank read in the last cycle is
  // not read again at once, which leaves its write-back a port cycle.
  wire bank_ok = &(~candidate_banks | (bank_ready & ~recent_banks));
  wire line_ok = &(~candidate_srams | line_ready);
  wire lane_ok = &(~candidate_lanes | lane_ready);
  wire issue_go = candidate_valid & bank_ok & line_ok & lane_ok;
  assign advance = ~candidate_valid | issue_go;
  assign issuing = {LANES{issue_go}} & candidate_lanes;

  always @(posedge clk) begin
    if (rst)
      candidate_valid <= 1'b0;
    else if (advance)
      candidate_valid <= place_valid;
  end

  always @(posedge clk) begin
    if (advance) begin
      candidate_lanes <= group_valid;
      candidate_x <= group_x;
      candidate_y <= place_y;
      candidate_mask <= group_mask;
      candidate_banks <= group_banks;
      candidate_srams <= group_srams;
    end
  end

  // issue registers
  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= {LANES{1'b0}};
      recent_banks <= 8'd0;
    end else if (issue_go) begin
      issue_valid <= candidate_lanes;
      recent_banks <= candidate_banks;
    end else begin
      issue_valid <= {LANES{1'b0}};
      recent_banks <= 8'd0;
    end
  end

  always @(posedge clk) begin
    if (issue_go) begin
      issue_x <= candidate_x;
      issue_y <= {LANES{candidate_y}};
      issue_mask <= candidate_mask;
    end
  end

  always @(posedge clk) begin
    if (rst)
      issue_quiet <= 3'd4;
    else if (issue_go)
      issue_quiet <= 3'd0;
    else if (~issue_quiet[2])
      issue_quiet <= issue_quiet + 3'd1;
  end

  // the closed set is free again once its last group is a candidate
  wire closed_next = entry_close | (closed_valid & ~walk_done);

  always @(posedge clk) begin
    if (rst)
      binner_ready_for_close <= 1'b0;
    else
      binner_ready_for_close <= ~closed_next & ~close_valid;
  end

  assign binner_idle = ~entry_close & ~closed_valid & ~place_valid & ~candidate_valid & (issue_valid == {LANES{1'b0}});

endmodule
