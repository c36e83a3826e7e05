module tiler_sram_vbuf (
  input          clk,
  input          enable,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  fakeram7_64x256 memory (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
