module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input  [7:0]       addr_in,
  input              we_in,
  input  [33:0]     wd_in,
  input              clk,
  input              ce_in
);

  reg [33:0] mem [0:255];
  reg [63:0] noise;
  integer seed = 25634;

  // a write cycle returns the old word, as the kit's view does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // The output is undefined after an edge without a read. Four-state simulators keep the X, and
      // two-state ones, which give X a fixed value, see fresh noise at every such edge.
      noise[31:0] = $random(seed);
      noise[63:32] = $random(seed);
      rd_out <= noise[33:0] ^ {34{1'bx}};
    end
  end

endmodule
