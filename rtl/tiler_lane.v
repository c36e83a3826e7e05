module tiler_lane (
  input             clk,
  input             rst,
  input             test_mode,

  input             issue_valid,
  input      [5:0]  issue_x,
  input      [4:0]  issue_y,
  input      [31:0] issue_mask,
  input             issuing,

  output            read_valid,
  output     [2:0]  read_bank,
  output     [7:0]  read_address,
  input      [33:0] read_state,

  output reg        write_valid,
  output reg [2:0]  write_bank,
  output reg [7:0]  write_address,
  output reg [33:0] write_state,

  output reg        line_write_valid,
  output reg [1:0]  line_write_sram,
  output reg [3:0]  line_write_slot,
  output reg [21:0] line_write_chunk,
  output reg [2:0]  line_write_word,
  output reg [31:0] line_write_mask,
  output     [21:0] line_write_next,

  output reg        spare_used,
  input             spare_grant_valid,
  input      [21:0] spare_grant_offset,
  input             spare_drop,

  output reg        lane_ready,
  output            lane_idle
);

  // Up to three appends of this lane sit between the issue decision and the
  // state read that shows whether they fill a chunk, so the lane keeps three
  // spare chunks and a full chunk never waits for the allocator.
  localparam SPARES = 3;

  wire lane_clk;

  reg        stage_valid;
  reg [5:0]  stage_x;
  reg [4:0]  stage_y;
  reg [31:0] stage_mask;

  reg [1:0]  spare_count;
  reg [21:0] spare_chunk [0:SPARES-1];

  // own clock gate
  wire gate_enable = rst | issuing | issue_valid | stage_valid | write_valid | spare_grant_valid | spare_drop;

  tiler_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gated_clk(lane_clk)
  );

  // state read request
  assign read_valid = issue_valid;
  assign read_bank = {issue_x[2] ^ issue_y[0], issue_x[1:0]};
  assign read_address = {issue_y, issue_x[5:3]};

  always @(posedge lane_clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue_valid;
  end

  always @(posedge lane_clk) begin
    if (issue_valid) begin
      stage_x <= issue_x;
      stage_y <= issue_y;
      stage_mask <= issue_mask;
    end
  end

  // state update
  wire [2:0]  slot = read_state[2:0];
  wire [21:0] chunk = read_state[24:3];
  wire [8:0]  count = read_state[33:25];
  wire        chunk_full = (slot == 3'd6);
  wire [8:0]  count_next = (&count) ? count : count + 9'd1;
  wire [21:0] spare_head = spare_chunk[0];
  wire        consume = stage_valid & chunk_full;

  always @(posedge lane_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      line_write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
      line_write_valid <= stage_valid;
    end
  end

  always @(posedge lane_clk) begin
    if (stage_valid) begin
      write_bank <= {stage_x[2] ^ stage_y[0], stage_x[1:0]};
      write_address <= {stage_y, stage_x[5:3]};
      write_state <= chunk_full ? {count_next, spare_head, 3'd0} : {count_next, chunk, slot + 3'd1};
      line_write_sram <= stage_x[1:0];
      line_write_slot <= {stage_y[2:0], stage_x[2]};
      line_write_chunk <= chunk;
      line_write_word <= slot;
      line_write_mask <= stage_mask;
    end
  end

  // the link is read only with a full chunk, when the new tail chunk is the spare
  assign line_write_next = write_state[24:3];

  // spare chunks
  wire [1:0] count_after_use = spare_count - {1'b0, consume};
  wire       grant_taken = spare_grant_valid & (count_after_use != SPARES);
  wire [1:0] spare_count_next = spare_drop ? 2'd0 : count_after_use + {1'b0, grant_taken};

  genvar i;
  generate
    for (i = 0; i < SPARES; i = i + 1) begin : spare
      wire shift_in = consume & (i < SPARES - 1);
      wire load = grant_taken & (count_after_use == i);
      always @(posedge lane_clk) begin
        if (load)
          spare_chunk[i] <= spare_grant_offset;
        else if (shift_in)
          spare_chunk[i] <= spare_chunk[(i + 1) % SPARES];
      end
    end
  endgenerate

  // Ready leaves a spare for each append still ahead of its state read: the one in L0, the one
  // that the binner issues in this cycle, and the next.
  always @(posedge lane_clk) begin
    if (rst) begin
      spare_count <= 2'd0;
      spare_used <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      spare_count <= spare_count_next;
      spare_used <= consume;
      lane_ready <= ({1'b0, spare_count_next} >= 3'd1 + {2'b0, issue_valid} + {2'b0, issuing});
    end
  end

  assign lane_idle = ~stage_valid & ~write_valid;

endmodule
