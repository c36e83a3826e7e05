module tiler_sync (
  input      clk,
  input      rst,
  input      d,
  output reg q
);

  reg stage;

  always @(posedge clk) begin
    if (rst) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
