module tiler_alloc_region (
  input              clk,
  input              rst,

  input              config_enable,
  input      [6:0]   config_width,
  input      [5:0]   config_height,
  input      [21:0]  config_threshold,
  output reg [6:0]   width,
  output reg [5:0]   height,
  output             restart,
  input      [4:0]   fence_count,

  output reg         region_request,
  output reg [11:0]  region_chunks,
  input              region_granted,
  input      [21:0]  region_offset,
  input              block_granted,
  input      [22:0]  free,
  input      [21:0]  tail,
  output reg         spare_enable,
  output reg         spare_drop,

  input              close_valid,
  input              close_last,
  output reg         ready_for_close,

  input              binner_idle,
  input              lanes_idle,
  input              xbar_idle,
  input              comb_idle,
  input              vbuf_idle,
  input              writes_idle,

  output reg         sweep_valid,
  output reg         sweep_write,
  output reg [7:0]   sweep_address,
  output     [271:0] sweep_data,
  input              sweep_read_valid,
  input      [271:0] sweep_read_data,

  output reg         header_line_valid,
  input              header_line_ready,
  output reg [21:0]  header_line_offset,
  output     [511:0] header_line_data,
  output reg         flush,

  input              bresp_error,
  output reg         push_valid,
  input              push_ready,

  output             region_open,
  output reg         last_failed,
  output reg         last_partial,
  output reg [31:0]  regions,
  output reg [21:0]  last_header
);

  localparam IDLE = 4'd0;
  localparam SIZE = 4'd1;
  localparam REQUEST = 4'd2;
  localparam GRANT = 4'd3;
  localparam INIT = 4'd4;
  localparam OPEN = 4'd5;
  localparam BLOCK = 4'd6;
  localparam WALK = 4'd7;
  localparam SETTLE = 4'd8;
  localparam READ = 4'd9;
  localparam WAIT = 4'd10;
  localparam SEND = 4'd11;
  localparam LINE0 = 4'd12;
  localparam SEND0 = 4'd13;
  localparam DRAIN = 4'd14;
  localparam PUSH = 4'd15;

  reg [3:0]  state;
  reg [21:0] threshold;
  reg [11:0] area;
  reg [4:0]  last_row;
  reg [21:0] header;
  reg [21:0] first_chunk;
  reg [21:0] row_base;
  reg [21:0] group_base;
  reg [7:0]  line;
  reg [31:0] blocks;
  reg        last_block;
  reg        partial;
  reg        failed;
  reg [1:0]  quiet;

  wire       odd_row = line[3];
  wire [2:0] group = line[2:0];
  wire       last_line = (line == {last_row, 3'b111});
  wire       walk_idle = binner_idle & lanes_idle & xbar_idle;
  wire       write_idle = comb_idle & vbuf_idle & writes_idle;

  assign region_open = (state != IDLE);

  // ring base and size are taken only with every earlier region fenced, and never by a continuation
  assign restart = (state == IDLE) & ~partial & config_enable & (fence_count == 5'd0);

  // tile state at region start: slot 0 of the tile's first chunk, outside the region 0
  wire [271:0] init_words;
  wire [271:0] state_line;
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : columns
      localparam [2:0] INDEX = bank;
      wire [2:0] column = {INDEX[2] ^ odd_row, INDEX[1:0]};
      assign init_words[34 * bank +: 34] = ({1'b0, group, column} < width) ? {9'd0, group_base + {19'd0, column}, 3'd0} : 34'd0;
    end
  endgenerate

  // header line of eight tiles in x order, word j from bank (j + 4 * y) mod 8
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : words
      localparam [2:0] INDEX = word;
      wire [2:0] source = {INDEX[2] ^ odd_row, INDEX[1:0]};
      assign state_line[34 * word +: 34] = ({1'b0, group, INDEX} < width) ? sweep_read_data[34 * source +: 34] : 34'd0;
    end
  endgenerate

  // Init words and header lines never meet, so one register holds both. A
  // header line keeps the low 34 bits of each word there, and line 0 keeps the
  // bits of its block count and end offset above that in two small registers.
  reg  [271:0] line_words;
  reg  [29:0]  blocks_upper;
  reg  [19:0]  end_upper;

  wire [271:0] line0 = {170'd0, 2'd0, regions, tail[1:0], 10'd0, first_chunk, blocks[1:0], 15'd0, partial, 2'd0, height, 1'b0, width};

  assign sweep_data = line_words;

  generate
    for (word = 2; word < 8; word = word + 1) begin : header_words
      assign header_line_data[64 * word +: 64] = {30'd0, line_words[34 * word +: 34]};
    end
  endgenerate

  assign header_line_data[127:64] = {10'd0, end_upper, line_words[67:34]};
  assign header_line_data[63:0] = {blocks_upper, line_words[33:0]};

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      width <= 7'd0;
      height <= 6'd0;
      region_request <= 1'b0;
      spare_enable <= 1'b0;
      spare_drop <= 1'b0;
      ready_for_close <= 1'b0;
      sweep_valid <= 1'b0;
      sweep_write <= 1'b0;
      header_line_valid <= 1'b0;
      flush <= 1'b0;
      push_valid <= 1'b0;
      last_failed <= 1'b0;
      last_partial <= 1'b0;
      regions <= 32'd0;
      last_header <= 22'd0;
      blocks <= 32'd0;
      last_block <= 1'b0;
      partial <= 1'b0;
      failed <= 1'b0;
      quiet <= 2'd0;
      line <= 8'd0;
    end else begin
      region_request <= 1'b0;
      spare_drop <= 1'b0;
      flush <= 1'b0;
      sweep_valid <= 1'b0;

      if (bresp_error)
        failed <= 1'b1;

      case (state)
        // A region closed partial continues at once with its own values, whatever enable
        // holds. Any other region takes the configuration held before this cycle.
        IDLE: begin
          if (partial | config_enable) begin
            if (~partial) begin
              width <= config_width;
              height <= config_height;
              threshold <= config_threshold;
            end
            blocks <= 32'd0;
            partial <= 1'b0;
            failed <= 1'b0;
            state <= SIZE;
          end
        end

        SIZE: begin
          area <= width * height;
          last_row <= height[4:0] - 5'd1;
          state <= REQUEST;
        end

        REQUEST: begin
          region_chunks <= 12'd1 + {3'd0, height, 3'd0} + area;
          region_request <= 1'b1;
          state <= GRANT;
        end

        GRANT: begin
          if (region_granted) begin
            header <= region_offset;
            first_chunk <= region_offset + 22'd1 + {13'd0, height, 3'd0};
            row_base <= region_offset + 22'd1 + {13'd0, height, 3'd0};
            group_base <= region_offset + 22'd1 + {13'd0, height, 3'd0};
            line <= 8'd0;
            spare_enable <= 1'b1;
            state <= INIT;
          end
        end

        // tile-state init, one bank address per cycle in all eight banks
        INIT: begin
          sweep_valid <= 1'b1;
          sweep_write <= 1'b1;
          sweep_address <= line;
          line_words <= init_words;
          line <= line + 8'd1;
          if (group == 3'd7) begin
            row_base <= row_base + {15'd0, width};
            group_base <= row_base + {15'd0, width};
          end else begin
            group_base <= group_base + 22'd8;
          end
          if (last_line) begin
            ready_for_close <= 1'b1;
            state <= OPEN;
          end
        end

        OPEN: begin
          if (close_valid) begin
            ready_for_close <= 1'b0;
            last_block <= close_last;
            state <= BLOCK;
          end
        end

        // the fence threshold is checked against the free count after the grant
        BLOCK: begin
          if (block_granted) begin
            blocks <= blocks + 32'd1;
            if (last_block) begin
              quiet <= 2'd0;
              state <= WALK;
            end else if ({1'b0, free} < {2'd0, threshold}) begin
              partial <= 1'b1;
              quiet <= 2'd0;
              state <= WALK;
            end else begin
              ready_for_close <= 1'b1;
              state <= OPEN;
            end
          end
        end

        // pipeline stages hand over with gaps of a cycle or two, so idle must hold for four
        WALK: begin
          if (walk_idle) begin
            quiet <= quiet + 2'd1;
            if (quiet == 2'd3) begin
              spare_enable <= 1'b0;
              state <= SETTLE;
            end
          end else begin
            quiet <= 2'd0;
          end
        end

        // let the last spare grant reach its lane before the drop
        SETTLE: begin
          quiet <= quiet + 2'd1;
          if (quiet == 2'd2) begin
            spare_drop <= 1'b1;
            flush <= 1'b1;
            line <= 8'd0;
            header_line_offset <= header + 22'd1;
            state <= READ;
          end
        end

        READ: begin
          sweep_valid <= 1'b1;
          sweep_write <= 1'b0;
          sweep_address <= line;
          state <= WAIT;
        end

        WAIT: begin
          if (sweep_read_valid) begin
            line_words <= state_line;
            blocks_upper <= 30'd0;
            end_upper <= 20'd0;
            header_line_valid <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (header_line_ready) begin
            header_line_valid <= 1'b0;
            header_line_offset <= header_line_offset + 22'd1;
            line <= line + 8'd1;
            if (last_line)
              state <= LINE0;
            else
              state <= READ;
          end
        end

        LINE0: begin
          line_words <= line0;
          blocks_upper <= blocks[31:2];
          end_upper <= tail[21:2];
          header_line_offset <= header;
          header_line_valid <= 1'b1;
          state <= SEND0;
        end

        SEND0: begin
          if (header_line_ready) begin
            header_line_valid <= 1'b0;
            quiet <= 2'd0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (write_idle) begin
            quiet <= quiet + 2'd1;
            if (quiet == 2'd3) begin
              push_valid <= 1'b1;
              state <= PUSH;
            end
          end else begin
            quiet <= 2'd0;
          end
        end

        PUSH: begin
          if (push_ready) begin
            push_valid <= 1'b0;
            regions <= regions + 32'd1;
            last_header <= header;
            last_failed <= failed;
            last_partial <= partial;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
