module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input  [5:0]       addr_in,
  input              we_in,
  input  [255:0]     wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg [255:0] noise;
  integer seed = 64256;
  integer k;

  // a write cycle returns the old word, as the kit's view does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // The output is undefined after an edge without a read. Four-state simulators keep the X, and
      // two-state ones, which give X a fixed value, see fresh noise at every such edge.
      for (k = 0; k < 8; k = k + 1)
        noise[32 * k +: 32] = $random(seed);
      rd_out <= noise ^ {256{1'bx}};
    end
  end

endmodule
