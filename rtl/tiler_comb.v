module tiler_comb #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst,

  input  [LANES-1:0]     line_write_valid,
  input  [2*LANES-1:0]   line_write_sram,
  input  [4*LANES-1:0]   line_write_slot,
  input  [22*LANES-1:0]  line_write_chunk,
  input  [3*LANES-1:0]   line_write_word,
  input  [64*LANES-1:0]  line_write_entry,
  input  [LANES-1:0]     line_write_link,
  input  [22*LANES-1:0]  line_write_next,

  output [3:0]           line_ready,

  output reg             tile_line_valid,
  input                  tile_line_ready,
  output reg [21:0]      tile_line_offset,
  output reg [511:0]     tile_line_data,
  output     [63:0]      tile_line_strobe,

  input                  flush,
  output                 comb_idle
);

  localparam LOW = (LANES < 4) ? LANES : 4;

  wire [3:0]     line_valid;
  wire [3:0]     line_taken;
  wire [4*22-1:0]  line_offset;
  wire [4*8-1:0]   line_mask;
  wire [4*512-1:0] line_data;
  wire [3:0]     line_idle;

  genvar m;
  genvar l;
  generate
    for (m = 0; m < 4; m = m + 1) begin : sram
      // Lanes 0 to 3 hold four adjacent tiles, so at most one of them and
      // one of lanes 4 and 5 reach this SRAM in a cycle.
      wire [LANES-1:0] select;
      for (l = 0; l < LANES; l = l + 1) begin : lane
        assign select[l] = line_write_valid[l] & (line_write_sram[2*l +: 2] == m);
      end

      reg [3:0]  first_slot;
      reg [21:0] first_chunk;
      reg [2:0]  first_word;
      reg [53:0] first_entry;
      reg        first_link;
      reg [21:0] first_next;
      reg [3:0]  second_slot;
      reg [21:0] second_chunk;
      reg [2:0]  second_word;
      reg [53:0] second_entry;
      reg        second_link;
      reg [21:0] second_next;
      integer k;

      always @* begin
        first_slot = 4'd0;
        first_chunk = 22'd0;
        first_word = 3'd0;
        first_entry = 54'd0;
        first_link = 1'b0;
        first_next = 22'd0;
        second_slot = 4'd0;
        second_chunk = 22'd0;
        second_word = 3'd0;
        second_entry = 54'd0;
        second_link = 1'b0;
        second_next = 22'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          if (k < 4) begin
            first_slot = first_slot | ({4{select[k]}} & line_write_slot[4*k +: 4]);
            first_chunk = first_chunk | ({22{select[k]}} & line_write_chunk[22*k +: 22]);
            first_word = first_word | ({3{select[k]}} & line_write_word[3*k +: 3]);
            first_entry = first_entry | ({54{select[k]}} & line_write_entry[64*k +: 54]);
            first_link = first_link | (select[k] & line_write_link[k]);
            first_next = first_next | ({22{select[k]}} & line_write_next[22*k +: 22]);
          end else begin
            second_slot = second_slot | ({4{select[k]}} & line_write_slot[4*k +: 4]);
            second_chunk = second_chunk | ({22{select[k]}} & line_write_chunk[22*k +: 22]);
            second_word = second_word | ({3{select[k]}} & line_write_word[3*k +: 3]);
            second_entry = second_entry | ({54{select[k]}} & line_write_entry[64*k +: 54]);
            second_link = second_link | (select[k] & line_write_link[k]);
            second_next = second_next | ({22{select[k]}} & line_write_next[22*k +: 22]);
          end
        end
      end

      tiler_comb_line #(
        .LANES(LANES)
      ) unit (
        .clk(clk),
        .rst(rst),
        .flush(flush),
        .first_valid(|select[LOW-1:0]),
        .first_slot(first_slot),
        .first_chunk(first_chunk),
        .first_word(first_word),
        .first_entry(first_entry),
        .first_link(first_link),
        .first_next(first_next),
        .second_valid((LANES > 4) ? |(select >> 4) : 1'b0),
        .second_slot(second_slot),
        .second_chunk(second_chunk),
        .second_word(second_word),
        .second_entry(second_entry),
        .second_link(second_link),
        .second_next(second_next),
        .line_ready(line_ready[m]),
        .line_valid(line_valid[m]),
        .line_taken(line_taken[m]),
        .line_offset(line_offset[22*m +: 22]),
        .line_mask(line_mask[8*m +: 8]),
        .line_data(line_data[512*m +: 512]),
        .idle(line_idle[m])
      );
    end
  endgenerate

  // One buffer is presented at a time and stays selected until it is taken,
  // so the line holds still while it waits. The next one is chosen round
  // robin in the cycle of the transfer.
  reg  [1:0] current;
  wire       taken = tile_line_valid & tile_line_ready;
  wire [3:0] waiting = line_valid & ~({4{taken}} & (4'd1 << current));
  wire [7:0] doubled = {waiting, waiting};
  wire [1:0] start = current + 2'd1;
  wire [2:0] rotated = doubled[start +: 3];
  wire [1:0] step = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;

  assign line_taken = {4{taken}} & (4'd1 << current);

  always @(posedge clk) begin
    if (rst) begin
      tile_line_valid <= 1'b0;
      current <= 2'd0;
    end else if (~tile_line_valid | taken) begin
      tile_line_valid <= (waiting != 4'd0);
      current <= start + step;
    end
  end

  reg [7:0]   tile_line_mask;
  integer j;
  always @* begin
    tile_line_mask = 8'd0;
    tile_line_offset = 22'd0;
    tile_line_data = 512'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (current == j) begin
        tile_line_mask = line_mask[8*j +: 8];
        tile_line_offset = line_offset[22*j +: 22];
        tile_line_data = line_data[512*j +: 512];
      end
    end
    for (j = 0; j < 8; j = j + 1)
      tile_line_data[64*j +: 64] = tile_line_data[64*j +: 64] & {64{tile_line_mask[j]}};
  end

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : strobe
      assign tile_line_strobe[b] = tile_line_mask[b / 8];
    end
  endgenerate

  assign comb_idle = (&line_idle) & ~tile_line_valid;

endmodule
