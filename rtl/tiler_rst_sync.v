module tiler_rst_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_port,
  output rst
);

  reg first;
  reg second;
  reg third;

  // the raw reset reaches only the first stage and the test bypass
  always @(posedge clk) begin
    first <= rst_n;
    second <= first;
    third <= second;
  end

  // handshake flops enter reset a cycle before the logic and leave it a cycle after
  assign rst_port = test_mode ? ~rst_n : (~second | ~third);
  assign rst = test_mode ? ~rst_n : (~second & ~third);

endmodule
