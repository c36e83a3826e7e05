module tiler_xbar #(
  parameter LANES = 4
) (
  input                   clk,
  input                   rst,

  input  [LANES-1:0]      read_valid,
  input  [3*LANES-1:0]    read_bank,
  input  [8*LANES-1:0]    read_address,
  output [34*LANES-1:0]   read_state,

  input  [LANES-1:0]      write_valid,
  input  [3*LANES-1:0]    write_bank,
  input  [8*LANES-1:0]    write_address,
  input  [34*LANES-1:0]   write_state,

  output [7:0]            bank_ready,

  input                   sweep_valid,
  input                   sweep_write,
  input  [7:0]            sweep_address,
  input  [8*34-1:0]       sweep_data,
  output [8*34-1:0]       sweep_read_data,
  output reg              sweep_read_valid,

  output                  xbar_idle
);

  wire [8*34-1:0] bank_state;
  wire [7:0]      bank_idle;
  reg  [8*LANES-1:0] return_select;

  genvar b;
  genvar l;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      // lane to bank, one lane at most per bank and stage
      wire [LANES-1:0] read_hit;
      wire [LANES-1:0] write_hit;
      wire [8*LANES-1:0] read_terms;
      wire [8*LANES-1:0] write_address_terms;
      wire [34*LANES-1:0] write_state_terms;
      reg  [7:0]  read_address_bank;
      reg  [7:0]  write_address_bank;
      reg  [33:0] write_state_bank;
      integer k;

      for (l = 0; l < LANES; l = l + 1) begin : lane
        assign read_hit[l] = read_valid[l] & (read_bank[3*l +: 3] == b);
        assign write_hit[l] = write_valid[l] & (write_bank[3*l +: 3] == b);
        assign read_terms[8*l +: 8] = {8{read_hit[l]}} & read_address[8*l +: 8];
        assign write_address_terms[8*l +: 8] = {8{write_hit[l]}} & write_address[8*l +: 8];
        assign write_state_terms[34*l +: 34] = {34{write_hit[l]}} & write_state[34*l +: 34];
      end

      always @* begin
        read_address_bank = 8'd0;
        write_address_bank = 8'd0;
        write_state_bank = 34'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          read_address_bank = read_address_bank | read_terms[8*k +: 8];
          write_address_bank = write_address_bank | write_address_terms[8*k +: 8];
          write_state_bank = write_state_bank | write_state_terms[34*k +: 34];
        end
      end

      tiler_xbar_bank unit (
        .clk(clk),
        .rst(rst),
        .read_valid(|read_hit),
        .read_address(read_address_bank),
        .read_state(bank_state[34*b +: 34]),
        .write_valid(|write_hit),
        .write_address(write_address_bank),
        .write_state(write_state_bank),
        .sweep_valid(sweep_valid),
        .sweep_write(sweep_write),
        .sweep_address(sweep_address),
        .sweep_data(sweep_data[34*b +: 34]),
        .sweep_read_data(sweep_read_data[34*b +: 34]),
        .bank_ready(bank_ready[b]),
        .idle(bank_idle[b])
      );
    end

    // bank to lane, selected by the bank that the lane read
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [8*34-1:0] return_terms;
      reg  [33:0] state;
      integer k;

      for (b = 0; b < 8; b = b + 1) begin : bank
        assign return_terms[34*b +: 34] = {34{return_select[8*l + b]}} & bank_state[34*b +: 34];
      end

      always @* begin
        state = 34'd0;
        for (k = 0; k < 8; k = k + 1)
          state = state | return_terms[34*k +: 34];
      end

      assign read_state[34*l +: 34] = state;

      always @(posedge clk) begin
        if (rst)
          return_select[8*l +: 8] <= 8'd0;
        else
          return_select[8*l +: 8] <= {7'd0, read_valid[l]} << read_bank[3*l +: 3];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      sweep_read_valid <= 1'b0;
    else
      sweep_read_valid <= sweep_valid & ~sweep_write;
  end

  assign xbar_idle = &bank_idle;

endmodule
