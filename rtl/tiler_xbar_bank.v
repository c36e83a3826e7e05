module tiler_xbar_bank (
  input             clk,
  input             rst,

  input             read_valid,
  input      [7:0]  read_address,
  output     [33:0] read_state,

  input             write_valid,
  input      [7:0]  write_address,
  input      [33:0] write_state,

  input             sweep_valid,
  input             sweep_write,
  input      [7:0]  sweep_address,
  input      [33:0] sweep_data,
  output     [33:0] sweep_read_data,

  output reg        bank_ready,
  output            idle
);

  reg        pending_valid;
  reg [7:0]  pending_address;

  reg [1:0]  queue_count;
  reg [7:0]  queue_address [0:1];
  reg [33:0] queue_state [0:1];

  wire [33:0] memory_data;

  // port use: sweep, then a lane read, then the oldest posted write
  wire queue_busy = (queue_count != 2'd0);
  wire write_now = ~sweep_valid & ~read_valid & (queue_busy | write_valid);
  wire dequeue = write_now & queue_busy;
  wire enqueue = write_valid & ~(write_now & ~queue_busy);

  wire        memory_enable = sweep_valid | read_valid | write_now;
  wire        memory_write = sweep_valid ? sweep_write : ~read_valid;
  wire [7:0]  memory_address = sweep_valid ? sweep_address :
                               read_valid ? read_address :
                               queue_busy ? queue_address[0] : write_address;
  wire [33:0] memory_write_data = sweep_valid ? sweep_data :
                                  queue_busy ? queue_state[0] : write_state;

  tiler_sram_bank memory (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_data)
  );

  assign sweep_read_data = memory_data;

  always @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= read_valid;
  end

  always @(posedge clk) begin
    if (read_valid)
      pending_address <= read_address;
  end

  // posted-write queue
  wire [1:0] queue_after = queue_count - {1'b0, dequeue};
  wire [1:0] queue_next = queue_after + {1'b0, enqueue};

  always @(posedge clk) begin
    if (rst)
      queue_count <= 2'd0;
    else
      queue_count <= queue_next;
  end

  always @(posedge clk) begin
    if (enqueue & (queue_after == 2'd0)) begin
      queue_address[0] <= write_address;
      queue_state[0] <= write_state;
    end else if (dequeue) begin
      queue_address[0] <= queue_address[1];
      queue_state[0] <= queue_state[1];
    end
    if (enqueue & (queue_after == 2'd1)) begin
      queue_address[1] <= write_address;
      queue_state[1] <= write_state;
    end
  end

  // The binner never reads a bank in two consecutive cycles, so a lane's
  // write-back is in the queue before the next read of its tile returns.
  // The bypass selects come from flops and only the last mux follows the
  // macro output.
  wire hit_newer = (queue_count == 2'd2) & (queue_address[1] == pending_address);
  wire hit_older = queue_busy & (queue_address[0] == pending_address);
  wire [33:0] posted_state = hit_newer ? queue_state[1] : queue_state[0];
  wire posted_hit = hit_newer | hit_older;

  assign read_state = posted_hit ? posted_state : memory_data;

  // Appends waiting for a write are those in the read stage, in the lane's
  // last stage and in the queue. With no read in the next cycle the bank can
  // take one more append when at most one is left after that cycle's write.
  wire [2:0] waiting_next = {2'b0, read_valid} + {2'b0, pending_valid} + {1'b0, queue_next};
  wire       written_next = pending_valid | (queue_next != 2'd0);

  always @(posedge clk) begin
    if (rst)
      bank_ready <= 1'b0;
    else
      bank_ready <= (waiting_next - {2'b0, written_next}) <= 3'd1;
  end

  assign idle = ~pending_valid & ~queue_busy & ~write_valid & ~read_valid;

endmodule
