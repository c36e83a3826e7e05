module tiler_comb_line #(
  parameter LANES = 4
) (
  input              clk,
  input              rst,
  input              flush,

  input              push_phase,
  input              block_phase,
  input      [21:0]  block_current,
  input      [21:0]  block_previous,

  input              first_valid,
  input      [3:0]   first_slot,
  input      [21:0]  first_chunk,
  input      [2:0]   first_word,
  input      [31:0]  first_mask,
  input      [21:0]  first_next,

  input              second_valid,
  input      [3:0]   second_slot,
  input      [21:0]  second_chunk,
  input      [2:0]   second_word,
  input      [31:0]  second_mask,
  input      [21:0]  second_next,

  output reg         line_ready,

  output             line_valid,
  input              line_taken,
  output     [21:0]  line_offset,
  output     [7:0]   line_mask,
  output     [511:0] line_data,
  output     [7:0]   line_last_select,
  output     [63:0]  line_last_data,

  output             old_block,
  output             idle
);

  // Two lanes reach one SRAM in a cycle only above four lanes. Four cycles of
  // pushes can follow the registered ready, and the head register holds one
  // more entry. Ready admits pushes while six entries or fewer wait, so that a
  // walk whose appends wait for full lines' read-outs can still finish.
  localparam PUSHES = (LANES > 4) ? 2 : 1;
  localparam DEPTH = 6 + 4 * PUSHES;
  localparam WIDTH = 84;

  // input FIFO
  reg [WIDTH-1:0] fifo [0:DEPTH-1];
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [3:0] fifo_count;

  wire [WIDTH-1:0] first_packed = {first_slot, first_chunk, first_word, first_mask, push_phase, first_next};
  wire [WIDTH-1:0] second_packed = {second_slot, second_chunk, second_word, second_mask, push_phase, second_next};

  wire [3:0] write_pointer_second = (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
  wire [3:0] second_pointer = first_valid ? write_pointer_second : write_pointer;
  wire [3:0] push_count = {3'd0, first_valid} + {3'd0, second_valid};

  reg         head_valid;
  reg [3:0]   head_slot;
  reg [21:0]  head_chunk;
  reg [2:0]   head_word;
  reg [31:0]  head_mask;
  reg         head_phase;
  reg [21:0]  head_next;
  reg         link_phase;
  wire        head_pop;

  wire fifo_pop = (fifo_count != 4'd0) & (~head_valid | head_pop);
  wire [3:0] fifo_count_next = fifo_count + push_count - {3'd0, fifo_pop};

  integer e;
  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (first_valid & (write_pointer == e))
        fifo[e] <= first_packed;
      else if (second_valid & (second_pointer == e))
        fifo[e] <= second_packed;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 4'd0;
      line_ready <= 1'b0;
    end else begin
      if (first_valid | second_valid)
        write_pointer <= (push_count == 4'd2) ? ((write_pointer_second == DEPTH - 1) ? 4'd0 : write_pointer_second + 4'd1) :
                         write_pointer_second;
      if (fifo_pop)
        read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      fifo_count <= fifo_count_next;
      line_ready <= (fifo_count_next <= DEPTH - 4 * PUSHES);
    end
  end

  // head register
  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (fifo_pop)
      head_valid <= 1'b1;
    else if (head_pop)
      head_valid <= 1'b0;
  end

  wire [WIDTH-1:0] fifo_head = fifo[read_pointer];
  wire [3:0]       fifo_head_slot = fifo_head[WIDTH-1 -: 4];
  wire             fifo_head_phase = fifo_head[22];

  always @(posedge clk) begin
    if (fifo_pop)
      {head_slot, head_chunk, head_word, head_mask, head_phase, head_next} <= fifo_head;
  end

  // an entry in slot 6 fills its chunk and carries the link
  wire        head_link = (head_word == 3'd6);
  wire [21:0] head_block = (head_phase == block_phase) ? block_current : block_previous;

  // the oldest entry tells whether one of the previous block is left
  assign old_block = head_valid ? (head_phase != block_phase) : ((fifo_count != 4'd0) & (fifo_head_phase != block_phase));

  // line tags
  reg [15:0]    tag_valid;
  reg [22*16-1:0] tag_chunk;
  reg [8*16-1:0]  tag_mask;

  reg         readout_busy;
  reg [3:0]   readout_slot;
  reg         capture_valid;
  wire        readout_start;
  wire [3:0]  start_slot;
  wire        write_go;
  wire [7:0]  write_mask;

  // The head keeps its own copy of its slot's tag, looked up as it leaves
  // the FIFO, so the chunk compare starts from flops.
  reg         head_tag_valid;
  reg [21:0]  head_tag_chunk;
  reg [7:0]   head_tag_mask;

  wire        follow_write = write_go & (head_slot == fifo_head_slot);
  wire        follow_start = readout_start & (start_slot == fifo_head_slot);

  always @(posedge clk) begin
    if (rst) begin
      head_tag_valid <= 1'b0;
    end else if (fifo_pop) begin
      head_tag_valid <= follow_write | (~follow_start & tag_valid[fifo_head_slot]);
    end else if (write_go) begin
      head_tag_valid <= 1'b1;
    end else if (readout_start & (start_slot == head_slot)) begin
      head_tag_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fifo_pop & ~follow_write) begin
      head_tag_chunk <= tag_chunk[22*fifo_head_slot +: 22];
      head_tag_mask <= tag_mask[8*fifo_head_slot +: 8];
    end else if (write_go) begin
      head_tag_chunk <= head_chunk;
      head_tag_mask <= write_mask;
    end
  end

  wire [15:0] head_select = 16'd1 << head_slot;

  wire under_readout = readout_busy & (readout_slot == head_slot);
  wire hit = head_tag_valid & (head_tag_chunk == head_chunk);
  wire conflict = head_tag_valid & ~hit;
  assign write_go = head_valid & ~under_readout & ~conflict;
  assign head_pop = write_go & (~head_link | link_phase);

  // the link of an entry in slot 6 takes a second cycle of the write port
  wire [2:0]  write_word = link_phase ? 3'd7 : head_word;
  wire [63:0] write_data = link_phase ? {1'b1, 9'd0, head_next, 32'd0} : {10'd0, head_block, head_mask};
  assign write_mask = (hit ? head_tag_mask : 8'd0) | (8'd1 << write_word);

  always @(posedge clk) begin
    if (rst)
      link_phase <= 1'b0;
    else if (write_go)
      link_phase <= head_link & ~link_phase;
  end

  // read-out choice: the line that blocks the head, then complete lines,
  // and every open line while flushing with nothing left to write
  reg flushing;
  wire fifo_empty = (fifo_count == 4'd0) & ~head_valid;
  wire evict = head_valid & conflict & ~under_readout;
  wire [15:0] complete;
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : slot
      assign complete[s] = tag_mask[8*s + 7];
    end
  endgenerate
  wire [15:0] candidate = tag_valid & (complete | {16{flushing & fifo_empty}}) & ~({16{head_valid}} & head_select);
  wire [15:0] candidate_first = candidate & ~(candidate - 16'd1);

  reg  [3:0]  candidate_slot;
  integer c;
  always @* begin
    candidate_slot = 4'd0;
    for (c = 0; c < 16; c = c + 1)
      if (candidate_first[c])
        candidate_slot = c;
  end

  // a read-out may start in the cycle of the last read before it
  wire readout_last;
  wire readout_end = readout_busy & readout_last & ~line_valid;
  wire readout_free = ~readout_busy | readout_end;
  assign readout_start = readout_free & (evict | (candidate != 16'd0));
  assign start_slot = evict ? head_slot : candidate_slot;

  always @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
    end else if (flush) begin
      flushing <= 1'b1;
    end else if (fifo_empty & (tag_valid == 16'd0)) begin
      flushing <= 1'b0;
    end
  end

  integer t;
  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= 16'd0;
    end else begin
      for (t = 0; t < 16; t = t + 1) begin
        if (write_go & (head_slot == t))
          tag_valid[t] <= 1'b1;
        else if (readout_start & (start_slot == t))
          tag_valid[t] <= 1'b0;
      end
    end
  end

  integer u;
  always @(posedge clk) begin
    for (u = 0; u < 16; u = u + 1) begin
      if (write_go & (head_slot == u)) begin
        tag_chunk[22*u +: 22] <= head_chunk;
        tag_mask[8*u +: 8] <= write_mask;
      end
    end
  end

  // An eviction that finds the read port idle and the buffer empty, or its
  // line being taken, reads its first word in the cycle it starts, so the
  // head writes in the next cycle. Only the read enable waits for the chunk
  // compare. Waiting for an empty buffer would cost a one-entry line a cycle
  // each time the output register takes another line first.
  wire        direct_ready = ~readout_busy & (~line_valid | line_taken);
  wire        direct = evict & direct_ready;
  wire [7:0]  head_first = head_tag_mask & ~(head_tag_mask - 8'd1);
  wire        head_single = (head_tag_mask == head_first);
  reg  [2:0]  head_first_word;
  integer f;
  always @* begin
    head_first_word = 3'd0;
    for (f = 0; f < 8; f = f + 1)
      if (head_first[f])
        head_first_word = f;
  end

  // read-out of the written words only, one a cycle on the read port
  reg  [7:0]  readout_left;
  reg  [21:0] readout_chunk;
  reg  [7:0]  readout_mask;
  wire [7:0]  readout_first = readout_left & ~(readout_left - 8'd1);
  reg  [2:0]  readout_word;
  integer n;
  always @* begin
    readout_word = 3'd0;
    for (n = 0; n < 8; n = n + 1)
      if (readout_first[n])
        readout_word = n;
  end
  assign readout_last = (readout_left == readout_first);

  // The SRAM's output is not kept after an idle read cycle, so a word is
  // read only when the buffer can store it in the next cycle. The last word
  // of a read-out also waits for an empty buffer.
  reg         line_full;
  // Kept in binary: synthesis would recode it one-hot, and a one-hot copy with no reset
  // has no start state that sign-off's register comparison can match to the RTL.
  (* fsm_encoding = "none" *)
  reg  [2:0]  capture_word;
  reg         capture_last;
  reg  [21:0] capture_chunk;
  reg  [7:0]  capture_mask;
  wire        line_left = line_valid & ~line_taken;
  wire        read_go = readout_last ? readout_end : (readout_busy & ~line_left);

  assign line_valid = line_full | (capture_valid & capture_last);

  always @(posedge clk) begin
    if (rst) begin
      readout_busy <= 1'b0;
      capture_valid <= 1'b0;
      line_full <= 1'b0;
    end else begin
      if (readout_start)
        readout_busy <= ~(direct & head_single);
      else if (readout_end)
        readout_busy <= 1'b0;
      capture_valid <= read_go | direct;
      line_full <= line_left;
    end
  end

  always @(posedge clk) begin
    if (readout_start) begin
      readout_slot <= start_slot;
      readout_left <= evict ? (head_tag_mask & ~({8{direct_ready}} & head_first)) : tag_mask[8*candidate_slot +: 8];
      readout_chunk <= evict ? head_tag_chunk : tag_chunk[22*candidate_slot +: 22];
      readout_mask <= evict ? head_tag_mask : tag_mask[8*candidate_slot +: 8];
    end else if (read_go) begin
      readout_left <= readout_left & ~readout_first;
    end
  end

  // the last read of a line waits for an empty buffer, so these stay with
  // the line until it is taken
  always @(posedge clk) begin
    capture_word <= readout_busy ? readout_word : head_first_word;
    capture_last <= readout_busy ? readout_last : head_single;
    if (readout_end) begin
      capture_chunk <= readout_chunk;
      capture_mask <= readout_mask;
    end else if (direct) begin
      capture_chunk <= head_tag_chunk;
      capture_mask <= head_tag_mask;
    end
  end

  assign line_offset = capture_chunk;
  assign line_mask = capture_mask;

  wire [63:0] read_data;

  tiler_sram_line memory (
    .clk(clk),
    .write_enable(write_go),
    .write_address({head_slot, write_word}),
    .write_data(write_data),
    .read_enable(read_go | direct),
    .read_address(readout_busy ? {readout_slot, readout_word} : {head_slot, head_first_word}),
    .read_data(read_data)
  );

  // words that were not read keep old data under zero strobes
  reg [511:0] line_words;
  integer w;
  always @(posedge clk) begin
    for (w = 0; w < 8; w = w + 1) begin
      if (capture_valid & (capture_word == w))
        line_words[64*w +: 64] <= read_data;
    end
  end

  assign line_data = line_words;

  // the last word joins the line on its way to the output register
  assign line_last_select = {8{capture_valid & capture_last}} & (8'd1 << capture_word);
  assign line_last_data = read_data;

  assign idle = fifo_empty & (tag_valid == 16'd0) & ~readout_busy & ~capture_valid & ~line_full;

endmodule
