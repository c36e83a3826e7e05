module tiler_line_slice #(
  parameter WIDTH = 542
) (
  input              clk,
  input              rst_port,
  input              rst,

  input              in_valid,
  output reg         in_ready,
  input  [WIDTH-1:0] in_data,

  output reg         out_valid,
  input              out_ready,
  output reg [WIDTH-1:0] out_data,

  output             idle
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire push = in_valid & in_ready;
  wire out_free = ~out_valid | out_ready;
  wire spare_next = ~out_free & (spare_valid | push);

  // ready comes from a flop, so the sink's ready stops here
  always @(posedge clk) begin
    if (rst_port)
      in_ready <= 1'b0;
    else
      in_ready <= ~spare_next;
  end

  // held lines are cleared with the source's reset, as if still in the source
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= spare_valid | push;
      spare_valid <= spare_next;
    end
  end

  always @(posedge clk) begin
    if (out_free)
      out_data <= spare_valid ? spare_data : in_data;
    if (push & ~out_free)
      spare_data <= in_data;
  end

  assign idle = ~out_valid;

endmodule
