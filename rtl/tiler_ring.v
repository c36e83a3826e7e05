module tiler_ring (
  input             clk,
  input             rst_port,
  input             rst,

  input             ring_in_valid,
  input      [31:0] ring_in_data,
  output reg        ring_out_valid,
  output reg [31:0] ring_out_data,

  output reg        config_request,
  input             config_acknowledge,
  output reg        config_enable,
  output reg        config_clear,
  output reg [27:0] config_ring_base,
  output reg [16:0] config_ring_size,
  output reg [21:0] config_threshold,
  output reg [6:0]  config_width,
  output reg [5:0]  config_height,

  input             status_request,
  output reg        status_acknowledge,
  input      [5:0]  status_flags,
  input      [4:0]  status_fences,
  input      [31:0] status_regions,
  input      [21:0] status_last_header,
  input      [21:0] status_tail,
  input      [21:0] status_head
);

  localparam NODE = 8'h40;

  // node state, reset with the pin flops so that no pair is split across the reset window
  reg        data_phase;
  reg        pending;
  reg        pending_write;
  reg [3:0]  pending_register;

  // registers
  reg        enable;
  reg        clear_pending;
  reg [27:0] ring_base;
  reg [16:0] ring_size;
  reg [21:0] threshold;
  reg [6:0]  width;
  reg [5:0]  height;
  reg [5:0]  flags;
  reg [4:0]  fences;
  reg [31:0] regions;
  reg [21:0] last_header;
  reg [21:0] tail;
  reg [21:0] head;
  reg        dirty;

  wire [3:0] command_register = ring_in_data[5:2];
  wire       known_register = (ring_in_data[15:6] == 10'd0) & (ring_in_data[1:0] == 2'd0) & (command_register <= 4'd9);
  wire       serve = ring_in_valid & ~data_phase & ~ring_in_data[30] & (ring_in_data[23:16] == NODE) & known_register;
  wire       data_word = ring_in_valid & data_phase;
  wire       write = data_word & pending & pending_write;
  wire       read = data_word & pending & ~pending_write;

  wire       acknowledge_seen;
  wire       start = ~rst & ~config_request & dirty & ~acknowledge_seen;
  wire       config_write = write & (pending_register <= 4'd4);

  reg [31:0] read_value;
  always @(*) begin
    case (pending_register)
      4'd0: read_value = {31'd0, enable};
      4'd1: read_value = {4'd0, ring_base};
      4'd2: read_value = {15'd0, ring_size};
      4'd3: read_value = {10'd0, threshold};
      4'd4: read_value = {18'd0, height, 1'b0, width};
      4'd5: read_value = {19'd0, fences, 2'd0, flags};
      4'd6: read_value = regions;
      4'd7: read_value = {10'd0, last_header};
      4'd8: read_value = {10'd0, tail};
      default: read_value = {10'd0, head};
    endcase
  end

  // ring node
  always @(posedge clk) begin
    if (rst_port) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
      data_phase <= 1'b0;
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_register <= 4'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (serve)
        ring_out_data <= {ring_in_data[31], 1'b1, ring_in_data[29:0]};
      else if (read)
        ring_out_data <= read_value;
      else
        ring_out_data <= ring_in_data;
      if (ring_in_valid) begin
        data_phase <= ~data_phase;
        pending <= serve;
        pending_write <= ring_in_data[31];
        pending_register <= command_register;
      end
    end
  end

  // configuration registers
  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      clear_pending <= 1'b0;
      ring_base <= 28'd0;
      ring_size <= 17'd0;
      threshold <= 22'd0;
      width <= 7'd0;
      height <= 6'd0;
    end else begin
      if (write & (pending_register == 4'd0)) begin
        enable <= ring_in_data[0];
        clear_pending <= ring_in_data[1] | (clear_pending & ~start);
      end else if (start) begin
        clear_pending <= 1'b0;
      end
      if (write & (pending_register == 4'd1))
        ring_base <= ring_in_data[27:0];
      if (write & (pending_register == 4'd2))
        ring_size <= ring_in_data[16:0];
      if (write & (pending_register == 4'd3))
        threshold <= ring_in_data[21:0];
      if (write & (pending_register == 4'd4)) begin
        width <= ring_in_data[6:0];
        height <= ring_in_data[13:8];
      end
    end
  end

  // configuration crossing: the words are held while the request is high

  tiler_sync acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(config_acknowledge),
    .q(acknowledge_seen)
  );

  always @(posedge clk) begin
    if (rst) begin
      config_request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (start)
        config_request <= 1'b1;
      else if (config_request & acknowledge_seen)
        config_request <= 1'b0;
      if (config_write)
        dirty <= 1'b1;
      else if (start)
        dirty <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      config_enable <= enable;
      config_clear <= clear_pending;
      config_ring_base <= ring_base;
      config_ring_size <= ring_size;
      config_threshold <= threshold;
      config_width <= width;
      config_height <= height;
    end
  end

  // status crossing
  wire status_seen;

  tiler_sync status_sync (
    .clk(clk),
    .rst(rst),
    .d(status_request),
    .q(status_seen)
  );

  always @(posedge clk) begin
    if (rst)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_seen;
  end

  always @(posedge clk) begin
    if (rst) begin
      flags <= 6'd0;
      fences <= 5'd0;
      regions <= 32'd0;
      last_header <= 22'd0;
      tail <= 22'd0;
      head <= 22'd0;
    end else if (status_seen & ~status_acknowledge) begin
      flags <= status_flags;
      fences <= status_fences;
      regions <= status_regions;
      last_header <= status_last_header;
      tail <= status_tail;
      head <= status_head;
    end
  end

endmodule
