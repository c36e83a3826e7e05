module tiler_asm (
  input              clk,
  input              rst,
  input              test_mode,

  input              vertex_valid,
  input      [255:0] vertex_data,
  output             vertex_ready,

  input              prim_out_valid,
  output             prim_out_ready,
  input      [15:0]  prim_out_index0,
  input      [15:0]  prim_out_index1,
  input      [15:0]  prim_out_index2,
  input      [5:0]   prim_out_x0,
  input      [5:0]   prim_out_x1,
  input      [4:0]   prim_out_y0,
  input      [4:0]   prim_out_y1,
  input              prim_out_empty,
  input              prim_out_last,

  output             vbuf_write,
  output             vbuf_write_buffer,
  output     [5:0]   vbuf_write_slot,
  output     [255:0] vbuf_write_data,

  output reg         commit_valid,
  output reg [4:0]   commit_number,
  output reg [5:0]   commit_x0,
  output reg [5:0]   commit_x1,
  output reg [4:0]   commit_y0,
  output reg [4:0]   commit_y1,
  output reg         commit_empty,

  input              close_ready,
  output             close_valid,
  output             close_buffer,
  output     [6:0]   close_vertices,
  output     [5:0]   close_primitives,
  output     [575:0] close_table,
  output             close_last,

  output reg         index_mismatch,
  output             asm_idle
);

  // open block
  reg [6:0] vertex_count;
  reg [5:0] prim_count;
  reg       near_full;
  reg       prims_full;
  reg       buffer;
  reg       last_pending;

  // stage 1 capacity check for a nearly full block
  reg       checked;
  reg       overflow_checked;

  // stage 2
  reg        s2_valid;
  reg [47:0] s2_index;
  reg [2:0]  s2_new;
  reg [2:0]  s2_pending;
  reg [2:0]  s2_hit;
  reg [17:0] s2_hit_slot;
  reg        s2_dup10;
  reg        s2_dup20;
  reg        s2_dup21;
  reg [6:0]  s2_base;
  reg [5:0]  s2_slot;
  reg [4:0]  s2_number;
  reg [22:0] s2_rect;

  reg [575:0] table_slots;

  wire gate_enable = rst | prim_out_valid | s2_valid | commit_valid | index_mismatch | last_pending;
  wire gated_clk;

  tiler_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // stage 2 slots: hit, duplicate of an earlier vertex, or the next new slot
  wire [5:0] s2_base_plus1 = s2_base[5:0] + 6'd1;
  wire [5:0] s2_base_plus2 = s2_base[5:0] + 6'd2;

  wire [5:0] slot0 = s2_hit[0] ? s2_hit_slot[5:0] : s2_base[5:0];
  wire [5:0] slot1 = s2_hit[1] ? s2_hit_slot[11:6] :
                     s2_dup10 ? slot0 :
                     s2_new[0] ? s2_base_plus1 : s2_base[5:0];
  wire [5:0] slot2 = s2_hit[2] ? s2_hit_slot[17:12] :
                     s2_dup20 ? slot0 :
                     s2_dup21 ? slot1 :
                     (s2_new[0] & s2_new[1]) ? s2_base_plus2 :
                     (s2_new[0] | s2_new[1]) ? s2_base_plus1 : s2_base[5:0];

  // stage 2 vertex beats, lowest pending vertex first
  wire [2:0] s2_next = s2_pending & ~(s2_pending - 3'd1);
  wire       s2_needs_beat = s2_valid & (s2_pending != 3'd0);
  wire       take = s2_needs_beat & vertex_valid;
  wire       s2_one_left = (s2_pending == s2_next);
  wire       s2_done = s2_valid & ((s2_pending == 3'd0) | (vertex_valid & s2_one_left));
  wire [15:0] expected_index = ({16{s2_next[0]}} & s2_index[15:0]) |
                               ({16{s2_next[1]}} & s2_index[31:16]) |
                               ({16{s2_next[2]}} & s2_index[47:32]);

  assign vertex_ready = s2_needs_beat;
  assign vbuf_write = take;
  assign vbuf_write_buffer = buffer;
  assign vbuf_write_slot = s2_slot;
  assign vbuf_write_data = vertex_data;

  // stage 1 compare against the block and the primitive in stage 2
  wire [15:0] index0 = prim_out_index0;
  wire [15:0] index1 = prim_out_index1;
  wire [15:0] index2 = prim_out_index2;
  wire [2:0]  cam_hit;
  wire [5:0]  cam_slot0;
  wire [5:0]  cam_slot1;
  wire [5:0]  cam_slot2;

  wire close_taken = close_valid;

  tiler_asm_cam cam (
    .clk(gated_clk),
    .rst(rst),
    .clear(close_taken),
    .write(take),
    .write_slot(s2_slot),
    .write_index(expected_index),
    .index0(index0),
    .index1(index1),
    .index2(index2),
    .hit(cam_hit),
    .slot0(cam_slot0),
    .slot1(cam_slot1),
    .slot2(cam_slot2)
  );

  // entries of stage 2 are forwarded until their beats have been written
  wire [2:0] forward0;
  wire [2:0] forward1;
  wire [2:0] forward2;

  genvar j;
  generate
    for (j = 0; j < 3; j = j + 1) begin : forward
      assign forward0[j] = s2_valid & (s2_index[16 * j +: 16] == index0);
      assign forward1[j] = s2_valid & (s2_index[16 * j +: 16] == index1);
      assign forward2[j] = s2_valid & (s2_index[16 * j +: 16] == index2);
    end
  endgenerate

  wire [5:0] forward_slot0 = ({6{forward0[0]}} & slot0) | ({6{forward0[1]}} & slot1) | ({6{forward0[2]}} & slot2);
  wire [5:0] forward_slot1 = ({6{forward1[0]}} & slot0) | ({6{forward1[1]}} & slot1) | ({6{forward1[2]}} & slot2);
  wire [5:0] forward_slot2 = ({6{forward2[0]}} & slot0) | ({6{forward2[1]}} & slot1) | ({6{forward2[2]}} & slot2);

  wire [2:0] hit = cam_hit | {|forward2, |forward1, |forward0};
  wire [17:0] hit_slot = {cam_slot2 | forward_slot2, cam_slot1 | forward_slot1, cam_slot0 | forward_slot0};

  wire dup10 = (index1 == index0);
  wire dup20 = (index2 == index0);
  wire dup21 = (index2 == index1);

  wire [2:0] new_vertex;
  assign new_vertex[0] = ~hit[0];
  assign new_vertex[1] = ~hit[1] & ~dup10;
  assign new_vertex[2] = ~hit[2] & ~dup20 & ~dup21;

  wire new_any = |new_vertex;
  wire new_several = (new_vertex[0] & new_vertex[1]) | (new_vertex[0] & new_vertex[2]) | (new_vertex[1] & new_vertex[2]);
  wire new_all = &new_vertex;

  // vertices of the open block up to the primitive in stage 2, from registers only, so the
  // compare feeds neither the count nor an adder
  wire [1:0] s2_count = {1'b0, s2_new[0]} + {1'b0, s2_new[1]} + {1'b0, s2_new[2]};
  wire [6:0] s2_end = s2_base + {5'd0, s2_count};
  wire [6:0] vertex_total = s2_valid ? s2_end : vertex_count;

  wire at_62 = (vertex_total == 7'd62);
  wire at_63 = (vertex_total == 7'd63);
  wire at_64 = (vertex_total == 7'd64);
  wire overflow = (new_any & at_64) | (new_several & at_63) | (new_all & at_62);

  // a nearly full block takes one extra cycle to register the overflow decision
  wire hold = last_pending | prims_full | (near_full & ~(checked & ~overflow_checked));
  wire advance = prim_out_valid & ~hold & (~s2_valid | s2_done);

  assign prim_out_ready = advance;

  // block close, once stage 2 and the commit register are empty
  wire close_request = last_pending | (prim_out_valid & (prims_full | (near_full & checked & overflow_checked)));

  assign close_valid = close_request & ~s2_valid & ~commit_valid & close_ready;
  assign close_buffer = buffer;
  assign close_vertices = vertex_count;
  assign close_primitives = prim_count;
  assign close_table = table_slots;
  assign close_last = last_pending;

  assign asm_idle = ~s2_valid & ~commit_valid & ~last_pending & (prim_count == 6'd0);

  // block counters
  always @(posedge gated_clk) begin
    if (rst | close_taken)
      vertex_count <= 7'd0;
    else if (s2_valid)
      vertex_count <= s2_end;
  end

  // the next primitive can advance right after this one only when this one adds at most one
  // vertex, so the bound after an advance is one, and the flag is exact from the next cycle
  always @(posedge gated_clk) begin
    if (rst | close_taken)
      near_full <= 1'b0;
    else if (advance)
      near_full <= (vertex_total >= 7'd61);
    else
      near_full <= (vertex_total >= 7'd62);
  end

  always @(posedge gated_clk) begin
    if (rst | close_taken) begin
      prim_count <= 6'd0;
      prims_full <= 1'b0;
    end else if (advance) begin
      prim_count <= prim_count + 6'd1;
      prims_full <= (prim_count == 6'd31);
    end
  end

  always @(posedge gated_clk) begin
    if (rst)
      buffer <= 1'b0;
    else if (close_taken)
      buffer <= ~buffer;
  end

  always @(posedge gated_clk) begin
    if (rst | close_taken)
      last_pending <= 1'b0;
    else if (advance & prim_out_last)
      last_pending <= 1'b1;
  end

  always @(posedge gated_clk) begin
    if (rst | close_taken | advance)
      checked <= 1'b0;
    else if (prim_out_valid & near_full & ~checked)
      checked <= 1'b1;
  end

  // read only while checked is set, when it holds the check cycle's value until the primitive
  // advances or the block closes, so it is loaded every cycle to keep enables off the compare
  always @(posedge gated_clk)
    overflow_checked <= overflow;

  // stage 2 registers
  always @(posedge gated_clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= 1'b1;
    else if (s2_done)
      s2_valid <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (rst)
      s2_pending <= 3'd0;
    else if (advance)
      s2_pending <= new_vertex;
    else if (take)
      s2_pending <= s2_pending & ~s2_next;
  end

  always @(posedge gated_clk) begin
    if (advance) begin
      s2_index <= {index2, index1, index0};
      s2_new <= new_vertex;
      s2_hit <= hit;
      s2_hit_slot <= hit_slot;
      s2_dup10 <= dup10;
      s2_dup20 <= dup20;
      s2_dup21 <= dup21;
      s2_base <= vertex_total;
      s2_number <= prim_count[4:0];
      s2_rect <= {prim_out_empty, prim_out_y1, prim_out_y0, prim_out_x1, prim_out_x0};
    end
  end

  always @(posedge gated_clk) begin
    if (advance)
      s2_slot <= vertex_total[5:0];
    else if (take)
      s2_slot <= s2_slot + 6'd1;
  end

  always @(posedge gated_clk) begin
    if (rst)
      index_mismatch <= 1'b0;
    else
      index_mismatch <= take & (vertex_data[15:0] != expected_index);
  end

  // commit to the binner and the primitive table
  always @(posedge gated_clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else
      commit_valid <= s2_done;
  end

  always @(posedge gated_clk) begin
    if (s2_done) begin
      commit_number <= s2_number;
      commit_x0 <= s2_rect[5:0];
      commit_x1 <= s2_rect[11:6];
      commit_y0 <= s2_rect[16:12];
      commit_y1 <= s2_rect[21:17];
      commit_empty <= s2_rect[22];
    end
  end

  genvar p;
  generate
    for (p = 0; p < 32; p = p + 1) begin : table_entries
      always @(posedge gated_clk) begin
        if (s2_done & (s2_number == p))
          table_slots[18 * p +: 18] <= {slot2, slot1, slot0};
      end
    end
  endgenerate

endmodule
