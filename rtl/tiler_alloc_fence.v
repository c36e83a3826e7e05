module tiler_alloc_fence (
  input             clk,
  input             rst_port,
  input             rst,
  input             fence_valid,
  input             push_valid,
  input      [21:0] push_end,
  input      [22:0] push_chunks,
  output            push_ready,
  output reg        release_valid,
  output reg [21:0] release_end,
  output reg [22:0] release_chunks,
  output reg        stray,
  output reg [4:0]  count
);

  reg        fence_in;
  reg [21:0] end_queue [0:15];
  reg [22:0] chunk_queue [0:15];
  reg [3:0]  read_pointer;
  reg [3:0]  write_pointer;

  wire pop = fence_in & (count != 5'd0);
  wire push;

  // pin flop
  always @(posedge clk) begin
    if (rst_port)
      fence_in <= 1'b0;
    else
      fence_in <= fence_valid;
  end

  // a fence in the same cycle is taken first, so a full queue can still push
  assign push_ready = ~count[4] | pop;
  assign push = push_valid & push_ready;

  always @(posedge clk) begin
    if (push) begin
      end_queue[write_pointer] <= push_end;
      chunk_queue[write_pointer] <= push_chunks;
    end
  end

  always @(posedge clk) begin
    release_end <= end_queue[read_pointer];
    release_chunks <= chunk_queue[read_pointer];
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
      release_valid <= 1'b0;
      stray <= 1'b0;
    end else begin
      release_valid <= pop;
      stray <= fence_in & (count == 5'd0);
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push)
        write_pointer <= write_pointer + 4'd1;
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

endmodule
