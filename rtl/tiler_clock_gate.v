module tiler_clock_gate (
  input  clk,
  input  enable,
  input  test_mode,
  output gated_clk
);

  ICGx2_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
