module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input  [6:0]      raddr_in,
  input             ren_in,
  input             rclk,
  input  [6:0]      waddr_in,
  input             wen_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in,
  input             wclk
);

  reg [63:0] mem [0:127];
  reg [63:0] noise;
  integer seed = 12864;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read in the cycle of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      // The output is undefined after an edge without a read. Four-state simulators keep the X, and
      // two-state ones, which give X a fixed value, see fresh noise at every such edge.
      noise[31:0] = $random(seed);
      noise[63:32] = $random(seed);
      rdata_out <= noise ^ {64{1'bx}};
    end
  end

endmodule
