module tiler_asm_cam (
  input         clk,
  input         rst,
  input         clear,
  input         write,
  input  [5:0]  write_slot,
  input  [15:0] write_index,
  input  [15:0] index0,
  input  [15:0] index1,
  input  [15:0] index2,
  output [2:0]  hit,
  output [5:0]  slot0,
  output [5:0]  slot1,
  output [5:0]  slot2
);

  reg  [63:0]   valid;
  reg  [1023:0] entry;
  wire [63:0]   match0;
  wire [63:0]   match1;
  wire [63:0]   match2;

  always @(posedge clk) begin
    if (rst | clear)
      valid <= 64'd0;
    else if (write)
      valid[write_slot] <= 1'b1;
  end

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : slots
      always @(posedge clk) begin
        if (write & (write_slot == e))
          entry[16 * e +: 16] <= write_index;
      end

      assign match0[e] = valid[e] & (entry[16 * e +: 16] == index0);
      assign match1[e] = valid[e] & (entry[16 * e +: 16] == index1);
      assign match2[e] = valid[e] & (entry[16 * e +: 16] == index2);
    end
  endgenerate

  // entries are unique, so at most one match per index and the slot is an or of the matches
  localparam [383:0] SLOT_BITS = {
    64'hFFFFFFFF00000000,
    64'hFFFF0000FFFF0000,
    64'hFF00FF00FF00FF00,
    64'hF0F0F0F0F0F0F0F0,
    64'hCCCCCCCCCCCCCCCC,
    64'hAAAAAAAAAAAAAAAA
  };

  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : encode
      assign slot0[b] = |(match0 & SLOT_BITS[64 * b +: 64]);
      assign slot1[b] = |(match1 & SLOT_BITS[64 * b +: 64]);
      assign slot2[b] = |(match2 & SLOT_BITS[64 * b +: 64]);
    end
  endgenerate

  assign hit = {|match2, |match1, |match0};

endmodule
