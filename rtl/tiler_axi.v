module tiler_axi (
  input              clk,
  input              rst_port,
  input              rst,
  input              full_reset,
  input      [27:0]  ring_base,
  input              block_due,

  input              block_line_valid,
  output             block_line_ready,
  input      [21:0]  block_line_offset,
  input      [511:0] block_line_data,
  input      [7:0]   block_line_mask,

  input              tile_line_valid,
  output             tile_line_ready,
  input      [21:0]  tile_line_offset,
  input      [511:0] tile_line_data,
  input      [7:0]   tile_line_mask,

  input              header_line_valid,
  output             header_line_ready,
  input      [21:0]  header_line_offset,
  input      [511:0] header_line_data,
  input      [7:0]   header_line_mask,

  output reg         axi_awvalid,
  input              axi_awready,
  output reg [39:0]  axi_awaddr,
  output     [7:0]   axi_awlen,
  output     [3:0]   axi_awcache,
  output     [2:0]   axi_awprot,
  output reg         axi_wvalid,
  input              axi_wready,
  output     [511:0] axi_wdata,
  output     [63:0]  axi_wstrb,
  output             axi_wlast,
  input              axi_bvalid,
  output             axi_bready,
  input      [1:0]   axi_bresp,

  output reg         writes_idle,
  output reg         bresp_error
);

  reg         draining;
  reg  [1:0]  count;
  reg         write_pointer;
  reg         aw_pointer;
  reg         w_pointer;
  reg  [1:0]  aw_waiting;
  reg  [1:0]  credit;
  reg  [7:0]  outstanding;
  reg         aw_loaded;
  reg  [1:0]  last_source;
  reg         response_valid;
  reg  [1:0]  response_code;

  reg  [33:0]  line_address [0:1];
  reg  [511:0] line_data [0:1];
  reg  [7:0]   line_mask [0:1];
  reg  [511:0] w_data_bank0;
  reg  [511:0] w_data_bank1;
  reg  [63:0]  w_strobe_bank0;
  reg  [63:0]  w_strobe_bank1;
  reg          w_select;

  // a both-domain reset clears the master, since then the fabric is taken to be in reset too
  wire clear = rst & full_reset;
  wire hold = rst_port | draining;

  // Tile-list lines go first, because a line left waiting holds its SRAM's read-out and, behind
  // it, the walk. Block lines go first only while they alone hold back the next close.
  reg block_first;
  always @(posedge clk)
    block_first <= block_due;

  wire [2:0] requests = {header_line_valid, tile_line_valid, block_line_valid};
  reg  [1:0] source;
  always @(*) begin
    if (block_first & requests[0])
      source = 2'd0;
    else if (requests[1])
      source = 2'd1;
    else if (requests[0] & requests[2])
      source = (last_source == 2'd0) ? 2'd2 : 2'd0;
    else
      source = requests[2] ? 2'd2 : 2'd0;
  end

  wire accept = ~hold & ~count[1] & (|requests);
  assign block_line_ready = accept & (source == 2'd0);
  assign tile_line_ready = accept & (source == 2'd1);
  assign header_line_ready = accept & (source == 2'd2);

  reg [21:0]  in_offset;
  reg [511:0] in_data;
  reg [7:0]   in_mask;
  always @(*) begin
    case (source)
      2'd0: begin
        in_offset = block_line_offset;
        in_data = block_line_data;
        in_mask = block_line_mask;
      end
      2'd1: begin
        in_offset = tile_line_offset;
        in_data = tile_line_data;
        in_mask = tile_line_mask;
      end
      default: begin
        in_offset = header_line_offset;
        in_data = header_line_data;
        in_mask = header_line_mask;
      end
    endcase
  end

  wire [33:0] in_address = {ring_base + {12'd0, in_offset[21:6]}, in_offset[5:0]};

  // line masks hold one bit for each 64-bit word
  wire [63:0] out_strobe;
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : word_strobe
      assign out_strobe[8 * b +: 8] = {8{line_mask[w_pointer][b]}};
    end
  endgenerate

  // address and data handshakes
  wire aw_accept = axi_awvalid & axi_awready;
  wire aw_free = ~axi_awvalid | axi_awready;
  // the count lags a load by a cycle, so one place is kept for the load in flight
  wire aw_room = (outstanding < 8'hfe);
  wire aw_buffered = (aw_waiting != 2'd0);
  wire aw_load = ~hold & aw_free & aw_room & (aw_buffered | accept);
  wire w_free = ~axi_wvalid | axi_wready;
  wire w_owed = (credit != 2'd0) | aw_accept;
  wire w_load = w_free & w_owed;
  wire pop = w_load & (count != 2'd0);

  // line buffer
  always @(posedge clk) begin
    if (accept) begin
      line_address[write_pointer] <= in_address;
      line_data[write_pointer] <= in_data;
      line_mask[write_pointer] <= in_mask;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      aw_pointer <= 1'b0;
      w_pointer <= 1'b0;
      aw_waiting <= 2'd0;
      last_source <= 2'd2;
    end else if (hold) begin
      // lines without an address issued are dropped
      count <= 2'd0;
      write_pointer <= 1'b0;
      aw_pointer <= 1'b0;
      w_pointer <= 1'b0;
      aw_waiting <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
        last_source <= source;
      end
      if (aw_load)
        aw_pointer <= ~aw_pointer;
      if (pop)
        w_pointer <= ~w_pointer;
      count <= count + {1'b0, accept} - {1'b0, pop};
      aw_waiting <= aw_waiting + {1'b0, accept} - {1'b0, aw_load};
    end
  end

  // address register
  always @(posedge clk) begin
    if (clear)
      axi_awvalid <= 1'b0;
    else if (aw_free)
      axi_awvalid <= aw_load;
  end

  always @(posedge clk) begin
    if (aw_load)
      axi_awaddr <= {aw_buffered ? line_address[aw_pointer] : in_address, 6'd0};
  end

  // data register, with zero strobes for beats owed during a drain
  always @(posedge clk) begin
    if (clear)
      axi_wvalid <= 1'b0;
    else if (w_free)
      axi_wvalid <= w_load;
  end

  // two copies of the data register take turns, so that neither axi_awready nor axi_wready
  // reaches the 576 data and strobe enables. the copy not shown loads the head line on every
  // edge, and the select turns to it on an edge where the register is free.
  always @(posedge clk) begin
    if (w_select) begin
      w_data_bank0 <= line_data[w_pointer];
      w_strobe_bank0 <= hold ? 64'd0 : out_strobe;
    end else begin
      w_data_bank1 <= line_data[w_pointer];
      w_strobe_bank1 <= hold ? 64'd0 : out_strobe;
    end
  end

  always @(posedge clk) begin
    if (clear)
      w_select <= 1'b0;
    else if (w_free)
      w_select <= ~w_select;
  end

  assign axi_wdata = w_select ? w_data_bank1 : w_data_bank0;
  assign axi_wstrb = w_select ? w_strobe_bank1 : w_strobe_bank0;

  // responses
  always @(posedge clk) begin
    if (clear) begin
      response_valid <= 1'b0;
      credit <= 2'd0;
      aw_loaded <= 1'b0;
      outstanding <= 8'd0;
      bresp_error <= 1'b0;
    end else begin
      response_valid <= axi_bvalid;
      response_code <= axi_bresp;
      credit <= credit + {1'b0, aw_accept} - {1'b0, w_load};
      aw_loaded <= aw_load;
      outstanding <= outstanding + {7'd0, aw_loaded} - {7'd0, response_valid};
      bresp_error <= response_valid & (response_code != 2'b00) & ~hold;
    end
  end

  // the master leaves reset once every address, beat and response of the drain is done
  always @(posedge clk) begin
    if (clear)
      draining <= 1'b0;
    else if (rst_port)
      draining <= 1'b1;
    else if (~axi_awvalid & ~axi_wvalid & (credit == 2'd0) & (outstanding == 8'd0))
      draining <= 1'b0;
  end

  always @(posedge clk) begin
    if (clear)
      writes_idle <= 1'b0;
    else
      writes_idle <= ~hold & (count == 2'd0) & ~axi_awvalid & ~axi_wvalid & (credit == 2'd0) & (outstanding == 8'd0) & ~accept;
  end

  assign axi_awlen = 8'd0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_bready = 1'b1;

endmodule
