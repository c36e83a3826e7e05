module tiler_ring_core (
  input              clk,
  input              rst,
  input              full_reset,

  input              config_request,
  output reg         config_acknowledge,
  input              held_enable,
  input              held_clear,
  input      [27:0]  held_ring_base,
  input      [16:0]  held_ring_size,
  input      [21:0]  held_threshold,
  input      [6:0]   held_width,
  input      [5:0]   held_height,

  output reg         config_enable,
  output reg         config_clear,
  output reg [27:0]  config_ring_base,
  output reg [16:0]  config_ring_size,
  output reg [21:0]  config_threshold,
  output reg [6:0]   config_width,
  output reg [5:0]   config_height,

  output reg         status_request,
  input              status_acknowledge,
  input      [5:0]   status_flags,
  input      [4:0]   status_fences,
  input      [31:0]  status_regions,
  input      [21:0]  status_last_header,
  input      [21:0]  status_tail,
  input      [21:0]  status_head,
  output reg [5:0]   held_flags,
  output reg [4:0]   held_fences,
  output reg [31:0]  held_regions,
  output reg [21:0]  held_last_header,
  output reg [21:0]  held_tail,
  output reg [21:0]  held_head
);

  wire       request_seen;
  wire       acknowledge_seen;
  reg  [1:0] settle;
  reg        request_last;
  reg        owed;

  // Both handshakes are reset only with both domains, so a core reset never changes held
  // words under a capture and the core still sees the requests made while it is in reset.
  wire handshake_reset = rst & full_reset;

  tiler_sync request_sync (
    .clk(clk),
    .rst(handshake_reset),
    .d(config_request),
    .q(request_seen)
  );

  // The acknowledge is high through reset and until the synchroniser has settled,
  // so a request already pending when the core leaves reset is answered without a capture.
  // A request that rises against this acknowledge was started in the reset, before the node
  // saw the acknowledge, and is loaded once the core has settled. Its words stay held until
  // then, because the node starts no other transfer before the acknowledge falls.
  wire settled = settle[1];
  wire capture = settled & ((request_seen & ~config_acknowledge) | owed);

  always @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      config_acknowledge <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      config_acknowledge <= ~settled | request_seen;
    end
  end

  always @(posedge clk) begin
    if (handshake_reset) begin
      request_last <= 1'b0;
      owed <= 1'b0;
    end else begin
      request_last <= request_seen;
      owed <= (owed & ~settled) | (request_seen & ~request_last & config_acknowledge);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      config_enable <= 1'b0;
      config_clear <= 1'b0;
      config_ring_base <= 28'd0;
      config_ring_size <= 17'd0;
      config_threshold <= 22'd0;
      config_width <= 7'd0;
      config_height <= 6'd0;
    end else begin
      config_clear <= capture & held_clear;
      if (capture) begin
        config_enable <= held_enable;
        config_ring_base <= held_ring_base;
        config_ring_size <= held_ring_size;
        config_threshold <= held_threshold;
        config_width <= held_width;
        config_height <= held_height;
      end
    end
  end

  // status is sent again as soon as the last copy is acknowledged
  tiler_sync acknowledge_sync (
    .clk(clk),
    .rst(handshake_reset),
    .d(status_acknowledge),
    .q(acknowledge_seen)
  );

  wire send = ~status_request & ~acknowledge_seen;

  always @(posedge clk) begin
    if (handshake_reset)
      status_request <= 1'b0;
    else if (send)
      status_request <= 1'b1;
    else if (acknowledge_seen)
      status_request <= 1'b0;
  end

  always @(posedge clk) begin
    if (send) begin
      held_flags <= status_flags;
      held_fences <= status_fences;
      held_regions <= status_regions;
      held_last_header <= status_last_header;
      held_tail <= status_tail;
      held_head <= status_head;
    end
  end

endmodule
