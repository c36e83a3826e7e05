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
  input  [32*LANES-1:0]  line_write_mask,
  input  [22*LANES-1:0]  line_write_next,

  input  [21:0]          walk_block,
  output reg             walk_ready,
  output [3:0]           line_ready,

  output reg             tile_line_valid,
  input                  tile_line_ready,
  output reg [21:0]      tile_line_offset,
  output reg [511:0]     tile_line_data,
  output reg [7:0]       tile_line_mask,

  input                  flush,
  output                 comb_idle
);

  localparam LOW = (LANES < 4) ? LANES : 4;

  wire [3:0]     line_valid;
  wire [3:0]     line_taken;
  wire [4*22-1:0]  line_offset;
  wire [4*8-1:0]   line_mask;
  wire [4*512-1:0] line_data;
  wire [4*8-1:0]   line_last_select;
  wire [4*64-1:0]  line_last_data;
  wire [3:0]     line_idle;
  wire [3:0]     line_old_block;

  // Entries keep a phase bit in place of their block. A change of the walk
  // block between pushes flips the phase, and the binner starts a walk only
  // while no entry of the block before the current one is left.
  reg        block_phase;
  reg [21:0] block_current;
  reg [21:0] block_previous;
  wire       block_new = (|line_write_valid) & (walk_block != block_current);
  wire       push_phase = block_phase ^ block_new;

  always @(posedge clk) begin
    if (rst) begin
      block_phase <= 1'b0;
      block_current <= 22'd0;
      walk_ready <= 1'b0;
    end else begin
      if (block_new) begin
        block_phase <= ~block_phase;
        block_current <= walk_block;
      end
      walk_ready <= (line_old_block == 4'd0);
    end
  end

  always @(posedge clk) begin
    if (block_new)
      block_previous <= block_current;
  end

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
      reg [31:0] first_mask;
      reg [21:0] first_next;
      reg [3:0]  second_slot;
      reg [21:0] second_chunk;
      reg [2:0]  second_word;
      reg [31:0] second_mask;
      reg [21:0] second_next;
      integer k;

      always @* begin
        first_slot = 4'd0;
        first_chunk = 22'd0;
        first_word = 3'd0;
        first_mask = 32'd0;
        first_next = 22'd0;
        second_slot = 4'd0;
        second_chunk = 22'd0;
        second_word = 3'd0;
        second_mask = 32'd0;
        second_next = 22'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          if (k < 4) begin
            first_slot = first_slot | ({4{select[k]}} & line_write_slot[4*k +: 4]);
            first_chunk = first_chunk | ({22{select[k]}} & line_write_chunk[22*k +: 22]);
            first_word = first_word | ({3{select[k]}} & line_write_word[3*k +: 3]);
            first_mask = first_mask | ({32{select[k]}} & line_write_mask[32*k +: 32]);
            first_next = first_next | ({22{select[k]}} & line_write_next[22*k +: 22]);
          end else begin
            second_slot = second_slot | ({4{select[k]}} & line_write_slot[4*k +: 4]);
            second_chunk = second_chunk | ({22{select[k]}} & line_write_chunk[22*k +: 22]);
            second_word = second_word | ({3{select[k]}} & line_write_word[3*k +: 3]);
            second_mask = second_mask | ({32{select[k]}} & line_write_mask[32*k +: 32]);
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
        .push_phase(push_phase),
        .block_phase(block_phase),
        .block_current(block_current),
        .block_previous(block_previous),
        .first_valid(|select[LOW-1:0]),
        .first_slot(first_slot),
        .first_chunk(first_chunk),
        .first_word(first_word),
        .first_mask(first_mask),
        .first_next(first_next),
        .second_valid((LANES > 4) ? |(select >> 4) : 1'b0),
        .second_slot(second_slot),
        .second_chunk(second_chunk),
        .second_word(second_word),
        .second_mask(second_mask),
        .second_next(second_next),
        .line_ready(line_ready[m]),
        .line_valid(line_valid[m]),
        .line_taken(line_taken[m]),
        .line_offset(line_offset[22*m +: 22]),
        .line_mask(line_mask[8*m +: 8]),
        .line_data(line_data[512*m +: 512]),
        .line_last_select(line_last_select[8*m +: 8]),
        .line_last_data(line_last_data[64*m +: 64]),
        .old_block(line_old_block[m]),
        .idle(line_idle[m])
      );
    end
  endgenerate

  // output register, loaded round robin from the complete lines
  reg  [1:0] last;
  wire       load = ~tile_line_valid | tile_line_ready;
  wire [7:0] doubled = {line_valid, line_valid};
  wire [1:0] start = last + 2'd1;
  wire [2:0] rotated = doubled[start +: 3];
  wire [1:0] step = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
  wire [1:0] pick = start + step;
  wire       any = (line_valid != 4'd0);
  wire [3:0] grant = any ? (4'd1 << pick) : 4'd0;

  assign line_taken = {4{load}} & grant;

  always @(posedge clk) begin
    if (rst) begin
      tile_line_valid <= 1'b0;
      last <= 2'd0;
    end else if (load) begin
      tile_line_valid <= any;
      if (any)
        last <= pick;
    end
  end

  integer j;
  integer k;
  reg [21:0]  next_offset;
  reg [511:0] next_data;
  reg [7:0]   next_mask;
  reg [7:0]   last_select;
  reg [63:0]  last_data;
  always @* begin
    next_offset = 22'd0;
    next_data = 512'd0;
    next_mask = 8'd0;
    last_select = 8'd0;
    last_data = 64'd0;
    for (j = 0; j < 4; j = j + 1) begin
      next_offset = next_offset | ({22{grant[j]}} & line_offset[22*j +: 22]);
      next_data = next_data | ({512{grant[j]}} & line_data[512*j +: 512]);
      next_mask = next_mask | ({8{grant[j]}} & line_mask[8*j +: 8]);
      last_select = last_select | ({8{grant[j]}} & line_last_select[8*j +: 8]);
      last_data = last_data | ({64{grant[j]}} & line_last_data[64*j +: 64]);
    end
    for (k = 0; k < 8; k = k + 1)
      if (last_select[k])
        next_data[64*k +: 64] = last_data;
  end

  always @(posedge clk) begin
    if (load & any) begin
      tile_line_offset <= next_offset;
      tile_line_data <= next_data;
      tile_line_mask <= next_mask;
    end
  end

  assign comb_idle = (&line_idle) & ~tile_line_valid;

endmodule
