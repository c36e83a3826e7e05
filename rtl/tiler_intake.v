module tiler_intake (
  input          clk,
  input          rst_port,
  input          rst,

  input          vtx_valid,
  input  [255:0] vtx_data,
  output reg     vtx_ready,

  input          prim_valid,
  input  [95:0]  prim_data,
  input          prim_last,
  output reg     prim_ready,

  output         vertex_valid,
  output [255:0] vertex_data,
  input          vertex_ready,

  output         prim_out_valid,
  input          prim_out_ready,
  output [15:0]  prim_out_index0,
  output [15:0]  prim_out_index1,
  output [15:0]  prim_out_index2,
  output [5:0]   prim_out_x0,
  output [5:0]   prim_out_x1,
  output [4:0]   prim_out_y0,
  output [4:0]   prim_out_y1,
  output         prim_out_empty,
  output         prim_out_last
);

  // vertex skid buffer
  reg         vertex_head_valid;
  reg [255:0] vertex_head;
  reg         vertex_spare_valid;
  reg [255:0] vertex_spare;

  wire vertex_push = vtx_valid & vtx_ready;
  wire vertex_pop = vertex_head_valid & vertex_ready;
  wire vertex_head_free = ~vertex_head_valid | vertex_pop;
  wire vertex_spare_next = ~vertex_head_free & (vertex_spare_valid | vertex_push);

  always @(posedge clk) begin
    if (rst_port)
      vtx_ready <= 1'b0;
    else
      vtx_ready <= ~vertex_spare_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      vertex_head_valid <= 1'b0;
      vertex_spare_valid <= 1'b0;
    end else begin
      if (vertex_head_free)
        vertex_head_valid <= vertex_spare_valid | vertex_push;
      vertex_spare_valid <= vertex_spare_next;
    end
  end

  always @(posedge clk) begin
    if (vertex_head_free)
      vertex_head <= vertex_spare_valid ? vertex_spare : vtx_data;
    if (vertex_push & ~vertex_head_free)
      vertex_spare <= vtx_data;
  end

  assign vertex_valid = vertex_head_valid;
  assign vertex_data = vertex_head;

  // primitive skid buffer
  reg        prim_head_valid;
  reg [96:0] prim_head;
  reg        prim_spare_valid;
  reg [96:0] prim_spare;

  wire prim_push = prim_valid & prim_ready;
  wire prim_pop = prim_head_valid & prim_out_ready;
  wire prim_head_free = ~prim_head_valid | prim_pop;
  wire prim_spare_next = ~prim_head_free & (prim_spare_valid | prim_push);

  always @(posedge clk) begin
    if (rst_port)
      prim_ready <= 1'b0;
    else
      prim_ready <= ~prim_spare_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      prim_head_valid <= 1'b0;
      prim_spare_valid <= 1'b0;
    end else begin
      if (prim_head_free)
        prim_head_valid <= prim_spare_valid | prim_push;
      prim_spare_valid <= prim_spare_next;
    end
  end

  always @(posedge clk) begin
    if (prim_head_free)
      prim_head <= prim_spare_valid ? prim_spare : {prim_last, prim_data};
    if (prim_push & ~prim_head_free)
      prim_spare <= {prim_last, prim_data};
  end

  // bounding box to tile rectangle
  wire [11:0] x_min = prim_head[59:48];
  wire [11:0] y_min = prim_head[71:60];
  wire [11:0] x_max = prim_head[83:72];
  wire [11:0] y_max = prim_head[95:84];

  assign prim_out_valid = prim_head_valid;
  assign prim_out_index0 = prim_head[15:0];
  assign prim_out_index1 = prim_head[31:16];
  assign prim_out_index2 = prim_head[47:32];
  assign prim_out_x0 = x_min[10:5];
  assign prim_out_x1 = x_max[11] ? 6'd63 : x_max[10:5];
  assign prim_out_y0 = y_min[9:5];
  assign prim_out_y1 = (y_max[11] | y_max[10]) ? 5'd31 : y_max[9:5];
  assign prim_out_empty = (x_min > x_max) | (y_min > y_max) | x_min[11] | y_min[11] | y_min[10];
  assign prim_out_last = prim_head[96];

endmodule
