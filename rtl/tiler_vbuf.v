module tiler_vbuf (
  input              clk,
  input              rst,

  input              vbuf_write,
  input              vbuf_write_buffer,
  input      [5:0]   vbuf_write_slot,
  input      [255:0] vbuf_write_data,

  input              close_valid,
  input              close_buffer,
  input      [6:0]   close_vertices,
  input      [5:0]   close_primitives,
  input      [575:0] close_table,

  input              block_grant_valid,
  input      [21:0]  block_grant_offset,

  output reg         block_line_valid,
  input              block_line_ready,
  output reg [21:0]  block_line_offset,
  output reg [511:0] block_line_data,
  output     [7:0]   block_line_mask,

  output reg         vbuf_ready_for_close,
  output             vbuf_idle
);

  // closed block
  reg         pending;
  reg         block_line_upper;
  reg         granted;
  reg         buffer;
  reg [6:0]   vertices;
  reg [607:0] table_words;
  reg [21:0]  line_offset;
  reg [1:0]   table_lines;

  // record reads, two per vertex line
  reg [6:0]   read_address;
  reg         even_read;
  reg         odd_read;
  reg         staged;
  reg         staged_odd;
  reg [255:0] even_record;

  wire [255:0] read_data0;
  wire [255:0] read_data1;
  wire [255:0] read_data = buffer ? read_data1 : read_data0;

  wire read_done = (read_address == vertices);
  wire tables_done = table_lines[1];
  wire out_free = ~block_line_valid | block_line_ready;

  // The first table line loads in the cycle of the grant, which saves the port a cycle at
  // every block change.
  wire grant_here = granted | block_grant_valid;
  wire load_table = pending & grant_here & ~tables_done & out_free;
  wire load_vertex = pending & granted & tables_done & staged & (odd_read | ~staged_odd) & out_free;
  wire finish = load_vertex & read_done & ~even_read;

  // The SRAM output is not kept after a cycle without a read, so the odd record is read
  // only when its line is sure to load at the next edge. The even record is held in a
  // register, and the next pair starts as the staged one leaves.
  wire read_even = pending & ~read_done & ~even_read & (~staged | odd_read);
  wire read_odd = (even_read | staged) & ~read_done & ~odd_read & granted & tables_done & out_free;
  wire read = read_even | read_odd;

  // vertex buffers
  wire write0 = vbuf_write & ~vbuf_write_buffer;
  wire write1 = vbuf_write & vbuf_write_buffer;
  wire read0 = read & ~buffer;
  wire read1 = read & buffer;

  tiler_sram_vbuf buffer0 (
    .clk(clk),
    .enable(write0 | read0),
    .write(write0),
    .address(write0 ? vbuf_write_slot : read_address[5:0]),
    .write_data(vbuf_write_data),
    .read_data(read_data0)
  );

  tiler_sram_vbuf buffer1 (
    .clk(clk),
    .enable(write1 | read1),
    .write(write1),
    .address(write1 ? vbuf_write_slot : read_address[5:0]),
    .write_data(vbuf_write_data),
    .read_data(read_data1)
  );

  // block state
  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      vbuf_ready_for_close <= 1'b0;
    end else begin
      pending <= close_valid | (pending & ~finish);
      vbuf_ready_for_close <= ~close_valid & ~(pending & ~finish);
    end
  end

  always @(posedge clk) begin
    if (rst | close_valid)
      granted <= 1'b0;
    else if (block_grant_valid)
      granted <= 1'b1;
  end

  wire [21:0] grant_next = block_grant_offset + 22'd1;

  always @(posedge clk) begin
    if (block_grant_valid)
      line_offset <= load_table ? grant_next : block_grant_offset;
    else if (load_table | load_vertex)
      line_offset <= line_offset + 22'd1;
  end

  always @(posedge clk) begin
    if (rst | close_valid)
      table_lines <= 2'd0;
    else if (load_table)
      table_lines <= table_lines + 2'd1;
  end

  // primitive table, zero past the last primitive
  genvar p;
  generate
    for (p = 0; p < 32; p = p + 1) begin : table_entries
      wire used = (close_primitives > p);
      wire [17:0] slots = close_table[18 * p +: 18];

      always @(posedge clk) begin
        if (close_valid)
          table_words[19 * p +: 19] <= used ? {1'b1, slots} : 19'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (close_valid) begin
      buffer <= close_buffer;
      vertices <= close_vertices;
    end
  end

  // record reads
  always @(posedge clk) begin
    if (rst | close_valid)
      read_address <= 7'd0;
    else if (read)
      read_address <= read_address + 7'd1;
  end

  always @(posedge clk) begin
    if (rst | close_valid) begin
      even_read <= 1'b0;
      odd_read <= 1'b0;
      staged <= 1'b0;
    end else begin
      even_read <= read_even;
      odd_read <= read_odd;
      staged <= even_read | (staged & ~load_vertex);
    end
  end

  always @(posedge clk) begin
    if (even_read) begin
      even_record <= read_data;
      staged_odd <= ~read_done;
    end
  end

  // table lines
  wire [511:0] table_line;

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : table_line_words
      wire [18:0] word = table_lines[0] ? table_words[19 * (w + 16) +: 19] : table_words[19 * w +: 19];

      assign table_line[32 * w +: 32] = {word[18], 9'd0, word[17:12], 2'd0, word[11:6], 2'd0, word[5:0]};
    end
  endgenerate

  // output register
  always @(posedge clk) begin
    if (rst)
      block_line_valid <= 1'b0;
    else if (load_table | load_vertex)
      block_line_valid <= 1'b1;
    else if (block_line_ready)
      block_line_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (load_table | load_vertex) begin
      block_line_offset <= block_grant_valid ? block_grant_offset : line_offset;
      block_line_data <= load_table ? table_line : {read_data, even_record};
      block_line_upper <= load_table | staged_odd;
    end
  end

  // the low words are always written, so only the upper half of the mask is stored
  assign block_line_mask = {{4{block_line_upper}}, 4'hF};

  assign vbuf_idle = ~pending & ~block_line_valid;

endmodule
