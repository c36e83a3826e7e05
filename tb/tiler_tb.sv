`timescale 1ns/1ps

module tiler_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int VERTEX_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 65536;
  localparam [7:0] NODE = 8'h40;
  localparam real DRIVE_DELAY = 0.05;
  localparam longint WATCHDOG_IDLE = 20000;
  localparam longint WATCHDOG_TOTAL = 400000;
  localparam int LOG_LIMIT = 40;

  localparam [7:0] OP_PRIM = 8'h01;
  localparam [7:0] OP_DELAY = 8'h02;
  localparam [7:0] OP_WRITE = 8'h03;
  localparam [7:0] OP_FENCE = 8'h04;
  localparam [7:0] OP_STRAY = 8'h05;
  localparam [7:0] OP_WAIT = 8'h06;
  localparam [7:0] OP_CHECK = 8'h07;
  localparam [7:0] OP_ERROR = 8'h08;
  localparam [7:0] OP_CORE_RESET = 8'h09;
  localparam [7:0] OP_RESUME = 8'h0A;
  localparam [7:0] OP_RING_RESET = 8'h0B;
  localparam [7:0] OP_LATENCY = 8'h0C;
  localparam [7:0] OP_FORWARD = 8'h0D;
  localparam [7:0] OP_MODE = 8'h0E;
  localparam [7:0] OP_LANES = 8'h0F;
  localparam [7:0] OP_RING_PULSE = 8'h10;
  localparam [7:0] OP_TEST_RESET = 8'h11;
  localparam [7:0] OP_RATE = 8'h12;
  localparam [7:0] OP_DRAIN = 8'h13;
  localparam [7:0] OP_FENCES = 8'h14;
  localparam [7:0] OP_END = 8'hFF;

  localparam [15:0] REG_CONTROL = 16'h00;
  localparam [15:0] REG_RING_BASE = 16'h04;
  localparam [15:0] REG_RING_SIZE = 16'h08;
  localparam [15:0] REG_REGION_SIZE = 16'h10;
  localparam [15:0] REG_STATUS = 16'h14;
  localparam [15:0] REG_REGIONS = 16'h18;
  localparam [15:0] REG_LAST_HEADER = 16'h1C;
  localparam [15:0] REG_TAIL = 16'h20;
  localparam [15:0] REG_HEAD = 16'h24;

  // ports
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg vtx_valid = 1'b0;
  wire vtx_ready;
  reg [255:0] vtx_data = '0;
  reg prim_valid = 1'b0;
  wire prim_ready;
  reg [95:0] prim_data = '0;
  reg prim_last = 1'b0;
  wire axi_awvalid;
  reg axi_awready = 1'b0;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  reg axi_wready = 1'b0;
  wire axi_wlast;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  reg axi_bvalid = 1'b0;
  wire axi_bready;
  reg [1:0] axi_bresp = 2'b00;
  reg fence_valid = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [16:0] scan_in = '0;
  wire [16:0] scan_out;

  tiler dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_last(prim_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wlast(axi_wlast),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .fence_valid(fence_valid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.9375;
  real ring_period = 10.0;
  longint cycle = 0;
  realtime core_tick_time = 0;
  longint ring_cycle = 0;
  event core_tick;
  event ring_tick;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // A ring period a little off 10 ns lets the phase between the clocks drift through every value in a run.
  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    #3.1;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // The simulator resumes waiting processes ahead of the design's own flops, so
  // ports are sampled at the falling edge and driven just after the rising one.
  reg s_vtx_valid, s_vtx_ready, s_prim_valid, s_prim_ready;
  reg s_awvalid, s_awready, s_wvalid, s_wready, s_wlast, s_bvalid, s_bready;
  reg [39:0] s_awaddr;
  reg [7:0] s_awlen;
  reg [3:0] s_awcache;
  reg [2:0] s_awprot;
  reg [511:0] s_wdata;
  reg [63:0] s_wstrb;
  reg [1:0] s_bresp;
  reg s_ring_out_valid;
  reg [31:0] s_ring_out_data;

  // Outputs are unknown at power-up until their domain's reset has been seen low at three rising edges, so the
  // monitors skip every sample taken before that.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit s_core_defined = 1'b0;
  bit s_ring_defined = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n && core_reset_edges < 3)
      core_reset_edges++;

  always @(posedge clk_ring)
    if (!rst_ring_n && ring_reset_edges < 3)
      ring_reset_edges++;

  always @(negedge clk_core) begin
    s_core_defined = core_reset_edges >= 3;
    s_vtx_valid = vtx_valid;
    s_vtx_ready = vtx_ready;
    s_prim_valid = prim_valid;
    s_prim_ready = prim_ready;
    s_awvalid = axi_awvalid;
    s_awready = axi_awready;
    s_awaddr = axi_awaddr;
    s_awlen = axi_awlen;
    s_awcache = axi_awcache;
    s_awprot = axi_awprot;
    s_wvalid = axi_wvalid;
    s_wready = axi_wready;
    s_wlast = axi_wlast;
    s_wdata = axi_wdata;
    s_wstrb = axi_wstrb;
    s_bvalid = axi_bvalid;
    s_bready = axi_bready;
    s_bresp = axi_bresp;
  end

  always @(negedge clk_ring) begin
    s_ring_defined = ring_reset_edges >= 3;
    s_ring_out_valid = ring_out_valid;
    s_ring_out_data = ring_out_data;
  end

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    cycle = cycle + 1;
    core_tick_time = $realtime;
    ->core_tick;
  end

  always @(posedge clk_ring) begin
    #(1.0);
    ring_cycle = ring_cycle + 1;
    ->ring_tick;
  end

  // errors
  int errors = 0;
  bit trace = 1'b0;
  longint last_progress = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= LOG_LIMIT)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endtask

  // case files
  string test_name;
  reg [127:0] stim [0:STIM_DEPTH-1];
  reg [15:0] vertex_index [0:VERTEX_DEPTH-1];
  reg [63:0] expect_mem [0:EXPECT_DEPTH-1];
  int expect_regions = 0;
  int expect_position [int];
  bit expect_done [int];
  int vertex_total = 0;
  int vertex_limit = 0;

  function automatic [255:0] vertex_record(input int beat);
    reg [63:0] x;
    reg [255:0] record;
    x = 64'h9E3779B97F4A7C15 ^ (64'(beat) * 64'hBF58476D1CE4E5B9);
    for (int k = 0; k < 4; k++) begin
      x = x ^ (x >> 31);
      x = x * 64'h94D049BB133111EB;
      x = x ^ (x >> 29);
      record[64 * k +: 64] = x;
    end
    record[15:0] = vertex_index[beat];
    return record;
  endfunction

  int case_lanes = 0;

  task automatic load_case(input string stem);
    int position;
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hFF, 120'd0};
    expect_mem[0] = '0;
    $readmemh({"tests/cases/", stem, ".stim"}, stim);
    $readmemh({"tests/cases/", stem, ".vtx"}, vertex_index);
    $readmemh({"tests/cases/", stem, ".exp"}, expect_mem);
    if (expect_mem[0][63:56] != 8'hE0) begin
      fail({"cannot read the expected file of case ", stem});
      return;
    end
    expect_regions = int'(expect_mem[0][31:0]);
    case_lanes = int'(expect_mem[0][47:40]);
    expect_position.delete();
    position = 1;
    for (int r = 0; r < expect_regions; r++) begin
      int key;
      int blocks;
      int tiles;
      key = int'(expect_mem[position][55:48]) * 65536 + int'(expect_mem[position][47:32]);
      expect_position[key] = position;
      blocks = int'(expect_mem[position + 1][63:32]) & 32'h00FF_FFFF;
      tiles = int'(expect_mem[position + 1][31:0]);
      position += 2;
      for (int b = 0; b < blocks; b++)
        position += 1 + int'(expect_mem[position][15:8]) + int'(expect_mem[position][7:0]);
      for (int t = 0; t < tiles; t++)
        position += 1 + int'(expect_mem[position][31:0]);
    end
    if (expect_mem[position][63:56] != 8'hF2)
      fail("expected file is malformed");
    vertex_total = int'(expect_mem[position][31:0]);
    vertex_limit = vertex_total;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][127:120] == OP_RESUME) begin
        vertex_limit = int'(stim[i][31:0]);
        break;
      end
    end
    $display("case %s: %0d regions expected, %0d vertex beats", stem, expect_regions, vertex_total);
  endtask

  // bench state
  int epoch = 0;
  int mode_gap = 0;
  int mode_aw_low = 0;
  int mode_w_low = 0;
  int mode_b_delay = 0;
  bit mode_b_fixed = 1'b0;
  bit measuring = 1'b0;
  bit hold_w = 1'b0;
  bit hold_b = 1'b0;
  bit source_reset = 1'b0;
  bit abort_stream = 1'b0;
  bit stream_hold = 1'b0;
  bit hold_aw = 1'b0;
  bit force_w = 1'b0;
  bit present_prim = 1'b0;
  bit present_vertex = 1'b0;
  bit initialised = 1'b0;
  int error_countdown = 0;

  // ring in use, in chunks
  bit ring_adopted = 1'b0;
  longint ring_base_page = 0;
  longint ring_pages = 0;
  longint ring_chunks = 1;
  longint pending_base_page = 0;
  longint pending_pages = 0;

  // regions of the current epoch
  int regions_decoded = 0;
  int regions_fenced = 0;
  int next_start = 0;
  int live_start [$];
  int live_length [$];
  int live_end [$];
  int live_number [$];
  int header_of [int];
  int region_header_chunk [$];

  // workload figures
  longint first_prim_cycle = -1;
  longint last_prim_cycle = -1;
  longint prims_accepted = 0;
  longint vertices_accepted = 0;
  longint window_vertices = 0;
  longint vertices_at_last_prim = 0;
  longint prims_in_window = 0;

  // Rate windows. A window opens at the transfer of one primitive and closes at the transfer of a later one.
  // It counts the cycles between those two edges, the primitives after the first up to and including the
  // last, and the vertex beats transferred after the opening edge up to and including the closing edge.
  bit rate_opening = 1'b0;
  bit rate_closing = 1'b0;
  string rate_label;
  longint rate_start = -1;
  longint rate_prims = 0;
  string window_label [$];
  longint window_start [$];
  longint window_end [$];
  longint window_prims [$];
  longint vertex_cycle [$];

  // Drain windows open and close in the same way. Their allowance, in cycles, and the tile-list entries of
  // their blocks come from the stimulus, and the lines that the write channel carries inside are counted.
  bit rate_drain = 1'b0;
  bit rate_each = 1'b0;
  longint drain_allowed = 0;
  longint drain_entries = 0;
  bit window_drain [$];
  bit window_each [$];
  longint window_allowed [$];
  longint window_entries [$];

  // Close latency. Each measurement is armed by the stimulus and may be bounded, beside its own bound, by the
  // last measurement that had no allowance, plus an allowance of its own.
  bit latency_armed = 1'b0;
  bit latency_done = 1'b0;
  longint latency_start = -1;
  longint latency_bound = 0;
  longint latency_last = -1;
  longint latency_reference = -1;
  longint latency_allowance = -1;
  reg [31:0] latency_mask = '0;

  // vertex stream
  int vertex_pointer = 0;
  int vertex_resume = 0;

  initial begin : vertex_driver
    wait (initialised);
    forever begin
      @(core_tick);
      if (s_vtx_valid && s_vtx_ready) begin
        vertex_pointer++;
        vertices_accepted++;
        vertex_cycle.push_back(cycle);
        last_progress = cycle;
        if (measuring && first_prim_cycle >= 0)
          window_vertices++;
        vtx_valid = 1'b0;
      end
      if (source_reset) begin
        vtx_valid = 1'b0;
        vertex_pointer = vertex_resume;
      end else if (!vtx_valid && !stream_hold && vertex_pointer < vertex_limit) begin
        if (present_vertex || mode_gap == 0 || $urandom_range(99) >= mode_gap) begin
          vtx_valid = 1'b1;
          vtx_data = vertex_record(vertex_pointer);
          present_vertex = 1'b0;
        end
      end
    end
  end

  // write log of the AXI slave memory
  int log_chunk [$];
  bit [511:0] log_data [$];
  bit [63:0] log_strb [$];
  int log_epoch [$];
  bit log_claimed [$];
  longint log_cycle [$];

  bit [39:0] aw_queue [$];
  longint aw_cycle_queue [$];
  longint w_cycle_queue [$];
  int aw_epoch_queue [$];
  bit [511:0] w_data_queue [$];
  bit [63:0] w_strb_queue [$];
  longint b_due [$];
  bit b_error [$];
  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint writes_done = 0;
  longint last_b_due = 0;
  bit fabric_reset = 1'b0;

  function automatic [511:0] expand(input [63:0] strobes);
    reg [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8 * b +: 8] = {8{strobes[b]}};
    return mask;
  endfunction

  function automatic int ring_distance(input int from, input int to);
    longint d;
    d = (longint'(to) - longint'(from)) % ring_chunks;
    if (d < 0)
      d += ring_chunks;
    return int'(d);
  endfunction

  function automatic bit in_ring(input [39:0] address);
    longint base;
    base = ring_base_page * 4096;
    return ring_adopted && longint'(address) >= base && longint'(address) < base + ring_pages * 4096;
  endfunction

  task automatic complete_write();
    bit [39:0] address;
    bit [511:0] data;
    bit [63:0] strobes;
    int chunk;
    int write_epoch;
    longint aw_cycle;
    longint w_cycle;
    longint due;
    bit error_response;
    address = aw_queue.pop_front();
    write_epoch = aw_epoch_queue.pop_front();
    aw_cycle = aw_cycle_queue.pop_front();
    w_cycle = w_cycle_queue.pop_front();
    data = w_data_queue.pop_front();
    strobes = w_strb_queue.pop_front();
    writes_done++;
    if (latency_start >= 0 && !latency_done) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (strobes[8 * slot +: 8] == 8'hFF && data[64 * slot + 63] == 1'b0 && data[64 * slot +: 32] == latency_mask) begin
          longint latency;
          latency = (aw_cycle < w_cycle ? aw_cycle : w_cycle) - latency_start;
          latency_done = 1'b1;
          if (latency_allowance < 0)
            latency_last = latency;
          $display("close latency %0d cycles from the closing primitive to the address of the measured tile-list line (bound %0d)",
                   latency, latency_bound);
          if (latency > latency_bound)
            fail($sformatf("block close to tile-list line took %0d cycles, bound %0d", latency, latency_bound));
          if (latency_allowance >= 0) begin
            $display("close latency %0d cycles against %0d in the reference case, %0d allowed above it", latency,
                     latency_reference, latency_allowance);
            if (latency_reference < 0)
              fail("bench: a close latency is bounded by a reference that was never measured");
            else if (latency > latency_reference + latency_allowance)
              fail($sformatf("block close to tile-list line took %0d cycles, %0d more than the reference case",
                             latency, latency - latency_reference));
          end
        end
      end
    end
    chunk = in_ring(address) ? int'((longint'(address) - ring_base_page * 4096) >> 6) : -1;
    log_chunk.push_back(chunk);
    log_data.push_back(data);
    log_strb.push_back(strobes);
    log_epoch.push_back(write_epoch);
    log_claimed.push_back(strobes == 64'd0 || chunk < 0);
    log_cycle.push_back(cycle);
    if (trace)
      $display("trace %0d: write %0d chunk %0d strobes %016h data %h", cycle, writes_done, chunk, strobes, data[127:0]);
    error_response = 1'b0;
    if (error_countdown > 0) begin
      error_countdown--;
      if (error_countdown == 0) begin
        error_response = 1'b1;
        $display("note: write %0d to chunk %0d gets a slave error response", writes_done, chunk);
      end
    end
    // Responses stay in order with a latency of up to mode_b_delay cycles. A fixed latency puts each response
    // exactly mode_b_delay edges after the write completes.
    if (mode_b_fixed)
      due = cycle + (mode_b_delay > 1 ? longint'(mode_b_delay) - 1 : 0);
    else
      due = cycle + 1 + (mode_b_delay > 0 ? longint'($urandom_range(mode_b_delay)) : 0);
    last_b_due = due > last_b_due ? due : last_b_due;
    b_due.push_back(last_b_due);
    b_error.push_back(error_response);
    if (strobes == 64'd0 || chunk < 0 || write_epoch != epoch)
      return;
    for (int i = 0; i < live_start.size(); i++)
      if (ring_distance(live_start[i], chunk) < live_length[i])
        fail($sformatf("write to chunk %0d of region %0d, which is closed and not fenced", chunk, live_number[i]));
    if (strobes == '1 && data[511:160] == '0 && data[7] == 1'b0 && data[15:14] == 2'b00
        && data[31:17] == '0 && data[95:86] == '0 && data[127:118] == '0) begin
      int width;
      int height;
      width = int'(data[6:0]);
      height = int'(data[13:8]);
      if (width >= 1 && width <= 64 && height >= 1 && height <= 32
          && int'(data[85:64]) == chunk + 1 + 8 * height)
        header_of[epoch * 65536 + int'(data[159:128])] = log_chunk.size() - 1;
    end
  endtask

  // AXI slave
  initial begin : axi_slave
    wait (s_core_defined);
    forever begin
      @(core_tick);
      // the fabric is reset with the block and drops what it still owes
      if (fabric_reset) begin
        aw_queue.delete();
        aw_epoch_queue.delete();
        aw_cycle_queue.delete();
        w_cycle_queue.delete();
        w_data_queue.delete();
        w_strb_queue.delete();
        b_due.delete();
        b_error.delete();
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        writes_done = 0;
        last_b_due = 0;
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_bvalid = 1'b0;
        continue;
      end
      if (s_awvalid && s_awready) begin
        aw_queue.push_back(s_awaddr);
        aw_epoch_queue.push_back(epoch);
        aw_cycle_queue.push_back(cycle);
        aw_count++;
        last_progress = cycle;
      end
      if (s_wvalid && s_wready) begin
        w_data_queue.push_back(s_wdata);
        w_strb_queue.push_back(s_wstrb);
        w_count++;
        last_progress = cycle;
        w_cycle_queue.push_back(cycle);
      end
      while (aw_queue.size() > 0 && w_data_queue.size() > 0)
        complete_write();
      if (s_bvalid && s_bready) begin
        b_count++;
        void'(b_due.pop_front());
        void'(b_error.pop_front());
        axi_bvalid = 1'b0;
        last_progress = cycle;
      end
      axi_awready = !hold_aw && ((mode_aw_low == 0) || ($urandom_range(99) >= mode_aw_low));
      axi_wready = force_w || (!hold_w && ((mode_w_low == 0) || ($urandom_range(99) >= mode_w_low)));
      if (!axi_bvalid && !hold_b && b_due.size() > 0 && b_due[0] <= cycle) begin
        axi_bvalid = 1'b1;
        axi_bresp = b_error[0] ? 2'b10 : 2'b00;
      end
    end
  end

  // core reset bookkeeping
  int reset_phase = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  bit idle_window = 1'b0;
  bit w_valid_at_grace = 1'b0;
  bit w_grace_beat_seen = 1'b0;
  bit both_reset = 1'b0;
  bit first_cycle_offer = 1'b0;
  int reset_valid_cycles = 0;
  longint reset_valid_last = 0;

  // AXI protocol and stream checks
  reg p_awvalid = 1'b0, p_awready = 1'b0, p_wvalid = 1'b0, p_wready = 1'b0;
  reg [39:0] p_awaddr;
  reg [7:0] p_awlen;
  reg [3:0] p_awcache;
  reg [2:0] p_awprot;
  reg [511:0] p_wdata;
  reg [63:0] p_wstrb;
  reg p_wlast;
  reg p_bvalid = 1'b0, p_bready = 1'b0;
  reg [1:0] p_bresp;

  initial begin : protocol_checker
    wait (s_core_defined);
    forever begin
      @(core_tick);
      // the master is reset at the fifth edge of a reset of both domains, once its count of three has passed the synchronisers
      if (fabric_reset) begin
        if (reset_phase == 1 && !overlap_fabric_reset && cycle >= reset_fall_cycle + 5 && (s_awvalid || s_wvalid)) begin
          if (reset_valid_cycles == 0)
            fail($sformatf("axi_awvalid %0d (address %010h) axi_wvalid %0d at edge %0d of a reset of both domains",
                           s_awvalid, s_awaddr, s_wvalid, cycle - reset_fall_cycle + 1));
          reset_valid_cycles++;
          reset_valid_last = cycle;
        end
        p_awvalid = 1'b0;
        p_wvalid = 1'b0;
        p_bvalid = 1'b0;
      end
      if (p_awvalid && !p_awready
          && !(s_awvalid && s_awaddr == p_awaddr && s_awlen == p_awlen && s_awcache == p_awcache && s_awprot == p_awprot))
        fail("axi_awvalid dropped or the address changed before axi_awready");
      if (p_wvalid && !p_wready && !(s_wvalid && s_wdata == p_wdata && s_wstrb == p_wstrb && s_wlast == p_wlast))
        fail("axi_wvalid dropped or the data changed before axi_wready");
      if (p_bvalid && !p_bready && !(s_bvalid && s_bresp == p_bresp))
        fail("bench: axi_bvalid dropped before axi_bready");
      if (s_awvalid && !fabric_reset) begin
        if (s_awlen != 8'd0)
          fail($sformatf("axi_awlen %0d", s_awlen));
        if (s_awaddr[5:0] != 6'd0)
          fail($sformatf("axi_awaddr %010h is not 64-byte aligned", s_awaddr));
        if ({28'd0, s_awaddr[11:0]} + 40'd64 * (40'(s_awlen) + 1) > 40'd4096)
          fail($sformatf("burst at %010h crosses a 4 KiB page", s_awaddr));
        if (s_awcache != 4'b0011 || s_awprot != 3'b000)
          fail($sformatf("axi_awcache %b axi_awprot %b", s_awcache, s_awprot));
        if (!in_ring(s_awaddr))
          fail($sformatf("axi_awaddr %010h lies outside the ring", s_awaddr));
        if (idle_window && !(p_awvalid && !p_awready))
          fail($sformatf("new address %010h while the core is in reset or not yet enabled", s_awaddr));
      end
      if (s_wvalid && !s_wlast)
        fail("axi_wlast low with axi_wvalid");
      if (idle_window && s_wvalid && s_wready) begin
        if (w_valid_at_grace && !w_grace_beat_seen)
          w_grace_beat_seen = 1'b1;
        else if (s_wstrb != 64'd0)
          fail($sformatf("data beat sent during core reset with axi_wstrb %016h", s_wstrb));
      end
      if (cycle > 40 && !s_bready && !fabric_reset && !(both_reset && reset_phase == 2 && cycle <= reset_rise_cycle + 4))
        fail("axi_bready low");
      if (reset_phase == 1 && cycle >= reset_fall_cycle + 3 && (s_vtx_ready || s_prim_ready))
        fail("a stream is ready while the core is in reset");
      if (reset_phase == 2 && cycle <= reset_rise_cycle + 4) begin
        if ((s_vtx_valid && s_vtx_ready) || (s_prim_valid && s_prim_ready))
          fail($sformatf("stream transfer at edge %0d after rst_core_n rose", cycle - reset_rise_cycle));
        if (cycle == reset_rise_cycle + 1 && first_cycle_offer && !(s_vtx_valid && s_prim_valid))
          fail("bench: no access offered in the first cycle after core reset");
      end
      if (fabric_reset)
        continue;
      p_awvalid = s_awvalid;
      p_awready = s_awready;
      p_awaddr = s_awaddr;
      p_awlen = s_awlen;
      p_awcache = s_awcache;
      p_awprot = s_awprot;
      p_wvalid = s_wvalid;
      p_wready = s_wready;
      p_wdata = s_wdata;
      p_wstrb = s_wstrb;
      p_wlast = s_wlast;
      p_bvalid = s_bvalid;
      p_bready = s_bready;
      p_bresp = s_bresp;
    end
  end

  // register ring
  bit ring_busy = 1'b0;
  int ring_wanted = 0;
  bit ring_reset_window = 1'b0;
  bit ring_expecting = 1'b0;
  reg [31:0] ring_words [$];

  initial begin : ring_monitor
    wait (s_ring_defined);
    forever begin
      @(ring_tick);
      if (trace && (s_ring_out_valid || ring_in_valid))
        $display("trace ring %0d: in %0d %08h out %0d %08h", ring_cycle, ring_in_valid, ring_in_data, s_ring_out_valid,
                 s_ring_out_data);
      if (s_ring_out_valid) begin
        if (ring_expecting)
          ring_words.push_back(s_ring_out_data);
        else if (!ring_reset_window)
          fail($sformatf("unexpected word %08h on ring_out", s_ring_out_data));
      end
    end
  end

  task automatic ring_acquire();
    ring_wanted++;
    while (ring_busy)
      @(ring_tick);
    ring_busy = 1'b1;
    ring_wanted--;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  task automatic ring_pair(input [31:0] command, input [31:0] data, output [31:0] command_back,
                           output [31:0] data_back, output bit ok);
    ring_words.delete();
    ring_expecting = 1'b1;
    @(ring_tick);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(ring_tick);
    ring_in_data = data;
    @(ring_tick);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int k = 0; k < 12 && ring_words.size() < 2; k++)
      @(ring_tick);
    ring_expecting = 1'b0;
    ok = ring_words.size() == 2;
    command_back = ok ? ring_words[0] : '0;
    data_back = ok ? ring_words[1] : '0;
    if (!ok)
      fail($sformatf("ring pair %08h %08h came back as %0d words", command, data, ring_words.size()));
  endtask

  task automatic ring_access(input bit write, input [15:0] offset, input [31:0] value, output [31:0] result);
    reg [31:0] command;
    reg [31:0] command_back;
    bit ok;
    command = {write, 1'b0, 6'd0, NODE, offset};
    ring_acquire();
    ring_pair(command, value, command_back, result, ok);
    ring_release();
    if (ok && command_back != (command | 32'h4000_0000))
      fail($sformatf("ring command %08h came back as %08h", command, command_back));
    if (ok && write && result != value)
      fail($sformatf("ring write data %08h came back as %08h", value, result));
  endtask

  task automatic ring_forward_check();
    reg [31:0] commands [3];
    reg [31:0] command_back;
    reg [31:0] data_back;
    bit ok;
    commands[0] = {1'b0, 1'b0, 6'd0, 8'h41, REG_STATUS};
    commands[1] = {1'b1, 1'b1, 6'd0, NODE, REG_REGION_SIZE};
    commands[2] = {1'b0, 1'b0, 6'h2A, NODE, 16'h0040};
    ring_acquire();
    for (int k = 0; k < 3; k++) begin
      ring_pair(commands[k], 32'h1234_5678 + k, command_back, data_back, ok);
      if (ok && (command_back != commands[k] || data_back != 32'h1234_5678 + k))
        fail($sformatf("ring pair %08h %08h not forwarded unchanged: %08h %08h",
                       commands[k], 32'h1234_5678 + k, command_back, data_back));
    end
    ring_release();
  endtask

  // memory image decoder
  bit [511:0] image_data [int];
  bit [63:0] image_mask [int];
  byte image_role [int];
  int image_owner [int];
  int block_ordinal [int];
  int entry_block [$];
  int entry_mask [$];
  int tile_first [int];
  int tile_entries [int];

  function automatic bit slot_written(input int chunk, input int slot);
    return image_mask.exists(chunk) && image_mask[chunk][8 * slot +: 8] == 8'hFF;
  endfunction

  task automatic decode_region(input int number);
    int key;
    int header_log;
    int header_chunk;
    bit [511:0] line0;
    int width;
    int height;
    bit partial;
    int header_blocks;
    int first;
    int end_offset;
    int start;
    int length;
    int region_length;
    int position;
    int expect_width;
    int expect_height;
    bit expect_partial;
    int expect_blocks;
    int expect_tiles;
    int block_position [$];
    int expect_tile_position [int];
    int claimed [$];
    int blocks;
    string where;
    string kind;

    key = epoch * 65536 + number;
    where = $sformatf("epoch %0d region %0d", epoch, number);
    if (!expect_position.exists(key)) begin
      fail({where, " was pushed but the model has no such region"});
      return;
    end
    expect_done[key] = 1'b1;
    if (!header_of.exists(key)) begin
      fail({where, " was pushed without a header line 0 in memory"});
      return;
    end
    header_log = header_of[key];
    header_chunk = log_chunk[header_log];
    line0 = log_data[header_log];
    width = int'(line0[6:0]);
    height = int'(line0[13:8]);
    partial = line0[16];
    header_blocks = int'(line0[63:32]);
    first = int'(line0[85:64]);
    end_offset = int'(line0[117:96]);
    region_length = 1 + 8 * height + width * height;

    // chunks owned by the region
    start = next_start;
    length = ring_distance(start, end_offset);
    if (length == 0)
      length = int'(ring_chunks);
    if (ring_distance(start, header_chunk) >= length) begin
      if (regions_fenced != regions_decoded)
        fail({where, " restarted the ring at offset 0 with regions not fenced"});
      start = 0;
      length = end_offset == 0 ? int'(ring_chunks) : end_offset;
    end
    if (header_chunk + region_length > ring_chunks || ring_distance(start, header_chunk) + region_length > length)
      fail($sformatf("%s: region grant at %0d of %0d chunks does not fit its range %0d to %0d",
                     where, header_chunk, region_length, start, end_offset));

    // memory image of the range, from this epoch's writes not yet claimed
    image_data.delete();
    image_mask.delete();
    image_role.delete();
    image_owner.delete();
    block_ordinal.delete();
    entry_block.delete();
    entry_mask.delete();
    tile_first.delete();
    tile_entries.delete();
    for (int i = 0; i < log_chunk.size(); i++) begin
      int chunk;
      chunk = log_chunk[i];
      if (log_claimed[i] || log_epoch[i] != epoch || chunk < 0)
        continue;
      if (ring_distance(start, chunk) >= length)
        continue;
      if (!image_mask.exists(chunk)) begin
        image_mask[chunk] = '0;
        image_data[chunk] = '0;
      end
      if ((image_mask[chunk] & log_strb[i]) != '0)
        fail($sformatf("%s: bytes %016h of chunk %0d written twice", where, image_mask[chunk] & log_strb[i], chunk));
      image_data[chunk] = (image_data[chunk] & ~expand(log_strb[i])) | (log_data[i] & expand(log_strb[i]));
      image_mask[chunk] |= log_strb[i];
      claimed.push_back(i);
    end

    // header
    for (int c = header_chunk; c <= header_chunk + 8 * height; c++) begin
      image_role[c] = 1;
      if (!image_mask.exists(c) || image_mask[c] != '1) begin
        fail($sformatf("%s: header line %0d (chunk %0d) not written in full", where, c - header_chunk, c));
        image_data[c] = image_mask.exists(c) ? image_data[c] : '0;
      end
    end
    for (int y = 0; y < height; y++)
      for (int x = width; x < 64; x++)
        if (image_data[header_chunk + 1 + 8 * y + x / 8][64 * (x % 8) +: 64] != '0)
          fail($sformatf("%s: header word of tile (%0d, %0d) outside the region is not 0", where, x, y));

    // tile lists
    for (int t = 0; t < width * height; t++) begin
      bit [63:0] word;
      int x;
      int y;
      int slot;
      int tail;
      int count;
      int chunk;
      int s;
      int n;
      x = t % width;
      y = t / width;
      word = image_data[header_chunk + 1 + 8 * y + x / 8][64 * (x % 8) +: 64];
      slot = int'(word[2:0]);
      tail = int'(word[24:3]);
      count = int'(word[33:25]);
      if (word[63:34] != '0 || slot > 6)
        fail($sformatf("%s: tile %0d state word %016h is malformed", where, t, word));
      chunk = first + t;
      s = 0;
      n = 0;
      tile_first[t] = entry_block.size();
      while (!(chunk == tail && s == slot)) begin
        bit [63:0] entry;
        if (ring_distance(start, chunk) >= length) begin
          fail($sformatf("%s: tile %0d list reaches chunk %0d outside the region", where, t, chunk));
          break;
        end
        if (!slot_written(chunk, s)) begin
          fail($sformatf("%s: tile %0d entry %0d (chunk %0d slot %0d) was never written", where, t, n, chunk, s));
          break;
        end
        if (image_role.exists(chunk) && !(image_role[chunk] == 2 && image_owner[chunk] == t))
          fail($sformatf("%s: chunk %0d of tile %0d's list is also used elsewhere", where, chunk, t));
        image_role[chunk] = 2;
        image_owner[chunk] = t;
        entry = image_data[chunk][64 * s +: 64];
        if (entry[63:54] != '0 || entry[31:0] == '0)
          fail($sformatf("%s: tile %0d entry %0d is malformed: %016h", where, t, n, entry));
        entry_block.push_back(int'(entry[53:32]));
        entry_mask.push_back(int'(entry[31:0]));
        n++;
        s++;
        if (s == 7) begin
          bit [63:0] link;
          if (!slot_written(chunk, 7)) begin
            fail($sformatf("%s: tile %0d chunk %0d has no link", where, t, chunk));
            break;
          end
          link = image_data[chunk][511:448];
          if (link[63] != 1'b1 || link[62:54] != '0 || link[31:0] != '0)
            fail($sformatf("%s: tile %0d link %016h is malformed", where, t, link));
          chunk = int'(link[53:32]);
          s = 0;
        end
        if (n > 100000) begin
          fail($sformatf("%s: tile %0d list does not end", where, t));
          break;
        end
      end
      if (image_mask.exists(chunk)) begin
        for (int k = s; k < 8; k++)
          if (image_mask[chunk][8 * k +: 8] != 8'h00)
            fail($sformatf("%s: tile %0d chunk %0d slot %0d written past the list's end", where, t, chunk, k));
        if (image_role.exists(chunk) && !(image_role[chunk] == 2 && image_owner[chunk] == t))
          fail($sformatf("%s: chunk %0d of tile %0d's list is also used elsewhere", where, chunk, t));
        image_role[chunk] = 2;
        image_owner[chunk] = t;
      end
      if (count != (n > 511 ? 511 : n))
        fail($sformatf("%s: tile %0d header count %0d, list holds %0d", where, t, count, n));
      tile_entries[t] = n;
    end

    // expected region
    position = expect_position[key];
    expect_width = int'(expect_mem[position][7:0]);
    expect_height = int'(expect_mem[position][15:8]);
    expect_partial = expect_mem[position][16];
    expect_blocks = int'(expect_mem[position + 1][63:32]) & 32'h00FF_FFFF;
    expect_tiles = int'(expect_mem[position + 1][31:0]);
    position += 2;
    for (int b = 0; b < expect_blocks; b++) begin
      block_position.push_back(position);
      position += 1 + int'(expect_mem[position][15:8]) + int'(expect_mem[position][7:0]);
    end
    for (int k = 0; k < expect_tiles; k++) begin
      expect_tile_position[int'(expect_mem[position][63:32]) & 32'h00FF_FFFF] = position;
      position += 1 + int'(expect_mem[position][31:0]);
    end
    if (width != expect_width || height != expect_height || partial != expect_partial
        || number != int'(line0[159:128]))
      fail($sformatf("%s: header %0dx%0d partial %0d number %0d, expected %0dx%0d partial %0d",
                     where, width, height, partial, int'(line0[159:128]), expect_width, expect_height,
                     expect_partial));

    // blocks, in grant order
    blocks = 0;
    for (int d = 0; d < length; d++) begin
      int chunk;
      bit [511:0] table0;
      bit [511:0] table1;
      int prims;
      int vertices;
      int chunks;
      int slots [96];
      int bp;
      bit bad;
      chunk = int'((longint'(start) + d) % ring_chunks);
      if (!image_mask.exists(chunk) || image_role.exists(chunk))
        continue;
      if (chunk + 1 >= ring_chunks || !image_mask.exists(chunk + 1) || image_mask[chunk] != '1
          || image_mask[chunk + 1] != '1 || image_role.exists(chunk + 1)) begin
        fail($sformatf("%s: chunk %0d is written but is no header, tile list or block table", where, chunk));
        image_role[chunk] = 4;
        continue;
      end
      table0 = image_data[chunk];
      table1 = image_data[chunk + 1];
      prims = 0;
      vertices = 0;
      bad = 1'b0;
      for (int p = 0; p < 32; p++) begin
        bit [31:0] word;
        word = p < 16 ? table0[32 * p +: 32] : table1[32 * (p - 16) +: 32];
        if (word[31]) begin
          if (p != prims || word[30:22] != '0 || word[15:14] != '0 || word[7:6] != '0)
            bad = 1'b1;
          slots[3 * p] = int'(word[5:0]);
          slots[3 * p + 1] = int'(word[13:8]);
          slots[3 * p + 2] = int'(word[21:16]);
          for (int k = 0; k < 3; k++)
            if (slots[3 * p + k] + 1 > vertices)
              vertices = slots[3 * p + k] + 1;
          prims++;
        end else if (word != '0) begin
          bad = 1'b1;
        end
      end
      if (bad || prims == 0)
        fail($sformatf("%s: block table at chunk %0d is malformed", where, chunk));
      chunks = 2 + (vertices + 1) / 2;
      for (int k = 0; k < chunks; k++) begin
        if (k >= 2) begin
          bit [63:0] want;
          want = (k == chunks - 1 && vertices % 2 == 1) ? 64'h0000_0000_FFFF_FFFF : '1;
          if (!image_mask.exists(chunk + k) || image_mask[chunk + k] != want)
            fail($sformatf("%s: block %0d vertex chunk %0d strobes %016h, expected %016h", where, blocks,
                           chunk + k, image_mask.exists(chunk + k) ? image_mask[chunk + k] : 64'd0, want));
        end
        if (image_role.exists(chunk + k))
          fail($sformatf("%s: block %0d chunk %0d is also used elsewhere", where, blocks, chunk + k));
        image_role[chunk + k] = 3;
      end
      block_ordinal[chunk] = blocks;
      if (blocks < expect_blocks) begin
        bp = block_position[blocks];
        if (prims != int'(expect_mem[bp][15:8]) || vertices != int'(expect_mem[bp][7:0])) begin
          fail($sformatf("%s: block %0d at chunk %0d has %0d primitives and %0d vertices, expected %0d and %0d",
                         where, blocks, chunk, prims, vertices, int'(expect_mem[bp][15:8]),
                         int'(expect_mem[bp][7:0])));
        end else begin
          for (int p = 0; p < prims; p++)
            for (int k = 0; k < 3; k++)
              if (slots[3 * p + k] != int'(expect_mem[bp + 1 + p][8 * k +: 8]))
                fail($sformatf("%s: block %0d primitive %0d vertex %0d in slot %0d, expected %0d", where,
                               blocks, p, k, slots[3 * p + k], int'(expect_mem[bp + 1 + p][8 * k +: 8])));
          for (int v = 0; v < vertices; v++) begin
            bit [255:0] record;
            bit [255:0] want;
            record = image_data[chunk + 2 + v / 2][256 * (v % 2) +: 256];
            want = vertex_record(int'(expect_mem[bp + 1 + prims + v]));
            if (record != want)
              fail($sformatf("%s: block %0d vertex slot %0d holds %h, expected beat %0d %h", where, blocks, v,
                             record[63:0], int'(expect_mem[bp + 1 + prims + v]), want[63:0]));
          end
        end
      end
      blocks++;
      d += chunks - 1;
    end
    if (blocks != expect_blocks || header_blocks != expect_blocks)
      fail($sformatf("%s: %0d blocks in memory, header says %0d, expected %0d", where, blocks, header_blocks,
                     expect_blocks));

    // entries against the model
    for (int t = 0; t < width * height; t++) begin
      int want;
      int ep;
      want = expect_tile_position.exists(t) ? int'(expect_mem[expect_tile_position[t]][31:0]) : 0;
      ep = expect_tile_position.exists(t) ? expect_tile_position[t] + 1 : 0;
      if (tile_entries[t] != want) begin
        fail($sformatf("%s: tile %0d (%0d, %0d) holds %0d entries, expected %0d", where, t, t % width,
                         t / width, tile_entries[t], want));
        continue;
      end
      for (int k = 0; k < want; k++) begin
        int offset;
        int ordinal;
        offset = entry_block[tile_first[t] + k];
        ordinal = block_ordinal.exists(offset) ? block_ordinal[offset] : -1;
        if ((ordinal != int'(expect_mem[ep + k][63:32]) || entry_mask[tile_first[t] + k] != int'(expect_mem[ep + k][31:0])))
          fail($sformatf("%s: tile %0d entry %0d is block %0d (chunk %0d) mask %08h, expected block %0d mask %08h",
                         where, t, k, ordinal, offset, entry_mask[tile_first[t] + k],
                         int'(expect_mem[ep + k][63:32]), int'(expect_mem[ep + k][31:0])));
      end
    end

    // every written chunk of the range has a use
    foreach (image_mask[c])
      if (!image_role.exists(c))
        fail($sformatf("%s: chunk %0d in the region's range is written but has no use", where, c));
    foreach (claimed[i])
      log_claimed[claimed[i]] = 1'b1;

    live_start.push_back(start);
    live_length.push_back(length);
    live_end.push_back(end_offset);
    live_number.push_back(number);
    region_header_chunk.push_back(header_chunk);
    next_start = end_offset;
    kind = partial ? "partial" : "whole";
    $display("%s: %0dx%0d %s, %0d blocks, chunks %0d to %0d, header at %0d, checked at cycle %0d", where, width,
             height, kind, blocks, start, end_offset, header_chunk, cycle);
  endtask

  // status poller
  bit poll_enable = 1'b0;

  initial begin : poller
    reg [31:0] value;
    reg [31:0] again;
    reg [31:0] header;
    int poll_epoch;
    wait (initialised);
    forever begin
      @(ring_tick);
      if (!poll_enable || ring_busy || ring_wanted > 0)
        continue;
      poll_epoch = epoch;
      ring_access(1'b0, REG_REGIONS, 32'd0, value);
      if (!poll_enable || poll_epoch != epoch)
        continue;
      if (int'(value) < regions_decoded) begin
        fail($sformatf("REGIONS reads %0d after %0d regions were seen", value, regions_decoded));
      end else if (int'(value) > regions_decoded) begin
        while (regions_decoded < int'(value)) begin
          decode_region(regions_decoded);
          regions_decoded++;
        end
        ring_access(1'b0, REG_LAST_HEADER, 32'd0, header);
        ring_access(1'b0, REG_REGIONS, 32'd0, again);
        if (poll_epoch == epoch && again == value && region_header_chunk.size() > 0
            && header[21:0] != 22'(region_header_chunk[region_header_chunk.size() - 1]))
          fail($sformatf("LAST_HEADER reads %0d, the last region's header is at %0d", header[21:0],
                         region_header_chunk[region_header_chunk.size() - 1]));
      end
    end
  end

  // sequencer tasks
  task automatic wait_core(input longint cycles);
    for (longint k = 0; k < cycles && !abort_stream; k++)
      @(core_tick);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic send_prim(input [95:0] data, input bit last);
    while ((stream_hold || (!present_prim && mode_gap > 0 && $urandom_range(99) < mode_gap)) && !abort_stream) begin
      prim_valid = 1'b0;
      @(core_tick);
    end
    if (abort_stream)
      return;
    present_prim = 1'b0;
    prim_valid = 1'b1;
    prim_data = data;
    prim_last = last;
    forever begin
      @(core_tick);
      if (abort_stream)
        return;
      if (s_prim_valid && s_prim_ready)
        break;
    end
    prims_accepted++;
    last_progress = cycle;
    if (trace)
      $display("trace %0d: primitive %0d %h last %0d", cycle, prims_accepted - 1, data, last);
    if (latency_armed && latency_start < 0)
      latency_start = cycle;
    if (measuring) begin
      if (first_prim_cycle < 0) begin
        first_prim_cycle = cycle;
        window_vertices = 0;
      end
      last_prim_cycle = cycle;
      prims_in_window++;
      vertices_at_last_prim = window_vertices;
    end
    if (rate_start >= 0)
      rate_prims++;
    if (rate_opening) begin
      rate_opening = 1'b0;
      rate_start = cycle;
      rate_prims = 0;
    end else if (rate_closing && rate_start >= 0) begin
      rate_closing = 1'b0;
      window_label.push_back(rate_label);
      window_start.push_back(rate_start);
      window_end.push_back(cycle);
      window_prims.push_back(rate_prims);
      window_drain.push_back(rate_drain);
      window_each.push_back(rate_each);
      window_allowed.push_back(drain_allowed);
      window_entries.push_back(drain_entries);
      rate_start = -1;
    end
  endtask

  task automatic pulse_fence();
    @(core_tick);
    fence_valid = 1'b1;
    @(core_tick);
    fence_valid = 1'b0;
    @(core_tick);
  endtask

  task automatic head_check(input [21:0] end_offset);
    reg [31:0] head;
    wait_ring(6);
    ring_access(1'b0, REG_HEAD, 32'd0, head);
    if (head[21:0] != end_offset && head[21:0] != 22'd0)
      fail($sformatf("HEAD reads %0d after a fence, the fenced region ends at %0d", head[21:0], end_offset));
  endtask

  task automatic register_write(input [15:0] offset, input [31:0] value);
    reg [31:0] back;
    if (offset == REG_RING_BASE)
      pending_base_page = value[27:0];
    if (offset == REG_RING_SIZE)
      pending_pages = value[16:0];
    if (offset == REG_CONTROL && value[0]) begin
      if (regions_fenced == regions_decoded
          && (!ring_adopted || pending_base_page != ring_base_page || pending_pages != ring_pages)) begin
        ring_adopted = pending_pages != 0;
        ring_base_page = pending_base_page;
        ring_pages = pending_pages;
        ring_chunks = pending_pages * 64;
        next_start = 0;
      end
      idle_window = 1'b0;
    end
    ring_access(1'b1, offset, value, back);
    // after a core reset the geometry pipe starts again once enable is written
    if (offset == REG_CONTROL && value[0] && stream_hold) begin
      stream_hold = 1'b0;
      $display("CONTROL enable written at cycle %0d, the streams start again", cycle);
    end
  endtask

  // background writes keep their order
  reg [15:0] async_offset [$];
  reg [31:0] async_value [$];
  int async_delay [$];

  initial begin : async_writer
    forever begin
      @(ring_tick);
      while (async_offset.size() > 0) begin
        wait_ring(async_delay[0]);
        register_write(async_offset[0], async_value[0]);
        void'(async_offset.pop_front());
        void'(async_value.pop_front());
        void'(async_delay.pop_front());
      end
    end
  end

  task automatic register_write_async(input [15:0] offset, input [31:0] value, input int delay);
    async_offset.push_back(offset);
    async_value.push_back(value);
    async_delay.push_back(delay);
  endtask

  task automatic core_reset_start(input int kind, input bit enable_in_reset, input int resume_vertex, input int period,
                                  input int low, input int high, input int next_limit);
    fork
      if (kind == 5 || kind == 6)
        overlap_reset_scenario(kind - 3, resume_vertex, next_limit);
      else if (kind == 7)
        early_write_scenario(period, resume_vertex, next_limit);
      else
        core_reset_scenario(kind, enable_in_reset, resume_vertex, period, low, high, next_limit);
    join_none
  endtask

  // bookkeeping at the first edge of a core reset and at its end
  task automatic core_reset_entered(input int resume_vertex, input int next_limit);
    reset_fall_cycle = cycle;
    reset_phase = 1;
    abort_stream = 1'b1;
    source_reset = 1'b1;
    stream_hold = 1'b1;
    poll_enable = 1'b0;
    vertex_resume = resume_vertex;
    vertex_limit = next_limit;
  endtask

  task automatic core_reset_left();
    epoch++;
    regions_decoded = 0;
    regions_fenced = 0;
    next_start = 0;
    live_start.delete();
    live_length.delete();
    live_end.delete();
    live_number.delete();
    region_header_chunk.delete();
  endtask

  // Both resets that overlap at exactly two or three rising edges of clk_core, with data beats owed for two
  // accepted addresses. rst_ring_n falls before the seventh edge of the core reset and stays low for four
  // clk_ring cycles. With two edges the fabric stays up and the master must drain, with three the fabric is
  // reset from the third edge until the fourth edge after rst_core_n rises, and from that edge on the
  // master must show nothing from before the reset.
  bit overlap_fabric_reset = 1'b0;

  task automatic overlap_reset_scenario(input int edges, input int resume_vertex, input int next_limit);
    int waited;
    longint rise_edge;
    $display("both resets over %0d edges armed at cycle %0d", edges, cycle);
    hold_w = 1'b1;
    waited = 0;
    while (!(aw_count >= w_count + 2 && s_wvalid) && waited < 50000) begin
      @(core_tick);
      waited++;
    end
    if (waited >= 50000)
      fail("both resets: two addresses with their data beats owed never came");
    ring_acquire();
    @(core_tick);
    #(period_ns - DRIVE_DELAY - 0.2);
    rst_core_n = 1'b0;
    $display("rst_core_n falls at cycle %0d: aw %0d w %0d b %0d, %0d data beats owed", cycle, aw_count, w_count,
             b_count, aw_count - w_count);
    @(core_tick);
    core_reset_entered(resume_vertex, next_limit);
    repeat (2) @(core_tick);
    w_valid_at_grace = axi_wvalid;
    w_grace_beat_seen = 1'b0;
    idle_window = 1'b1;
    repeat (3) @(core_tick);
    #(period_ns - DRIVE_DELAY - 0.2);
    rst_ring_n = 1'b0;
    ring_reset_window = 1'b1;
    pending_base_page = 0;
    pending_pages = 0;
    fork
      begin
        @(ring_tick);
        repeat (3) @(ring_tick);
        #(2.7);
        rst_ring_n = 1'b1;
        $display("rst_ring_n rises at cycle %0d", cycle);
      end
    join_none
    repeat (edges) begin
      @(core_tick);
      // the fabric is reset from the third edge that sees both resets low
      if (edges == 3 && cycle == reset_fall_cycle + 7) begin
        overlap_fabric_reset = 1'b1;
        both_reset = 1'b1;
        fabric_reset = 1'b1;
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_bvalid = 1'b0;
      end
    end
    present_prim = 1'b1;
    present_vertex = 1'b1;
    first_cycle_offer = 1'b0;
    source_reset = 1'b0;
    reset_rise_cycle = cycle;
    reset_phase = 2;
    #(0.25);
    rst_core_n = 1'b1;
    $display("rst_core_n rises after edge %0d of the core reset, %0d of them with rst_ring_n low", cycle - reset_fall_cycle + 1,
             edges);
    core_reset_left();

    // edges after the rise, counted from the first one that sees rst_core_n high
    for (int edge_number = 1; edge_number <= 64; edge_number++) begin
      @(core_tick);
      if (edges == 3 && edge_number == 3) begin
        #(0.01);
        fabric_reset = 1'b0;
        overlap_fabric_reset = 1'b0;
        axi_awready = !hold_aw;
        axi_wready = 1'b1;
        hold_w = 1'b0;
        $display("the fabric leaves reset at edge 4 after rst_core_n rose");
      end else if (edges == 3 && edge_number >= 4 && (s_awvalid || s_wvalid)) begin
        fail($sformatf("edge %0d after rst_core_n rose from both resets over three edges: axi_awvalid %0d (address %010h) axi_wvalid %0d (axi_wstrb %016h) with no address accepted since",
                       edge_number, s_awvalid, s_awaddr, s_wvalid, s_wstrb));
      end
      if (edges == 2 && edge_number == 8)
        hold_w = 1'b0;
      if (edge_number == 9) begin
        reset_phase = 0;
        both_reset = 1'b0;
      end
    end
    while (!rst_ring_n)
      @(ring_tick);
    wait_ring(6);
    ring_reset_window = 1'b0;
    ring_release();
    wait_ring(12);
    poll_enable = 1'b1;
    $display("both resets over %0d edges done at cycle %0d: aw %0d w %0d b %0d", edges, cycle, aw_count, w_count, b_count);
  endtask

  // A core reset that falls a set time before the clk_ring edge that takes the data word of a CONTROL = 1
  // write, with the block idle and configured, held for 400 clk_core cycles. The write must be carried to
  // the core when the reset ends, so a region is open 40 clk_ring cycles later. The lead is given in tenths
  // of a nanosecond.
  task automatic early_write_scenario(input int lead, input int resume_vertex, input int next_limit);
    reg [31:0] command;
    reg [31:0] command_back;
    reg [31:0] data_back;
    reg [31:0] status;
    bit ok;
    command = {1'b1, 1'b0, 6'd0, NODE, REG_CONTROL};
    ring_acquire();
    @(ring_tick);
    fork
      begin
        // ring_pair drives the command after the next ring edge, so its data word is taken two edges later
        #(3.0 * ring_period - 1.0 - real'(lead) / 10.0);
        rst_core_n = 1'b0;
        $display("rst_core_n falls at cycle %0d, %0.1f ns before the ring edge that takes CONTROL = 1", cycle,
                 real'(lead) / 10.0);
        // the fall can come between an edge and its tick, so count from the next edge
        @(posedge clk_core);
        @(core_tick);
        core_reset_entered(resume_vertex, next_limit);
        repeat (2) @(core_tick);
        w_valid_at_grace = axi_wvalid;
        w_grace_beat_seen = 1'b0;
        idle_window = 1'b1;
      end
    join_none
    ring_pair(command, 32'd1, command_back, data_back, ok);
    if (ok && (command_back != (command | 32'h4000_0000) || data_back != 32'd1))
      fail($sformatf("ring write of CONTROL came back as %08h %08h", command_back, data_back));
    ring_release();
    if (reset_phase != 1)
      fail("bench: the core reset did not start before the CONTROL write came back");
    stream_hold = 1'b0;
    while (cycle < reset_fall_cycle + 399)
      @(core_tick);
    present_prim = 1'b1;
    present_vertex = 1'b1;
    first_cycle_offer = 1'b1;
    source_reset = 1'b0;
    @(core_tick);
    reset_rise_cycle = cycle;
    reset_phase = 2;
    #(0.25);
    rst_core_n = 1'b1;
    idle_window = 1'b0;
    core_reset_left();
    repeat (9) @(core_tick);
    reset_phase = 0;
    wait_ring(40);
    ring_access(1'b0, REG_STATUS, 32'd0, status);
    if (!status[0])
      fail($sformatf("STATUS reads %08h 40 clk_ring cycles after a core reset that fell %0.1f ns before CONTROL = 1 was taken: no region started",
                     status, real'(lead) / 10.0));
    poll_enable = 1'b1;
  endtask

  // Kinds: 1 a data beat waiting for its accepted address, 2 responses owed, 3 both resets, 4 an address held
  // waiting while the fabric takes any data beat offered. With a period, the reset lands on a primitive
  // whose place in its block (counted from the arm) lies from low to high.
  task automatic core_reset_scenario(input int kind, input bit enable_in_reset, input int resume_vertex,
                                     input int period, input int low, input int high, input int next_limit);
    int waited;
    int aw_waiting;
    longint arm_prims;
    longint arm_vertices;
    longint position;
    $display("core reset scenario %0d armed at cycle %0d", kind, cycle);
    arm_prims = prims_accepted;
    arm_vertices = vertices_accepted;
    case (kind)
      1: hold_w = 1'b1;
      4: begin
        hold_aw = 1'b1;
        force_w = 1'b1;
      end
      default: hold_b = 1'b1;
    endcase
    waited = 0;
    aw_waiting = 0;
    forever begin
      if (kind == 1 && aw_count > w_count && s_wvalid)
        break;
      if (kind == 4 && aw_waiting >= 32)
        break;
      if ((kind == 2 || kind == 3) && writes_done - b_count >= 2)
        break;
      @(core_tick);
      aw_waiting = s_awvalid ? aw_waiting + 1 : 0;
      if (++waited > 50000) begin
        fail("core reset scenario: the traffic it waits for never came");
        break;
      end
    end

    // give the master time to offer a data beat ahead of its address
    if (kind == 4) begin
      for (int k = 0; k < 64 && w_count <= aw_count; k++)
        @(core_tick);
      $display("axi_awvalid waiting since cycle %0d (address %010h), %0d data beats taken ahead of their addresses",
               cycle - aw_waiting, s_awaddr, w_count - aw_count);
    end

    // fall 200 ps before an edge with a stream transfer on it
    if (kind == 3)
      ring_acquire();
    if (period > 0) begin
      bit found;
      found = 1'b0;
      for (int k = 0; k < 4000 && !found; k++) begin
        @(core_tick);
        position = (prims_accepted - arm_prims) % period;
        found = prim_valid && prim_ready && position >= low && position <= high;
      end
      if (!found)
        fail("core reset scenario: no primitive in the block window was offered");
      $display("the reset lands on primitive %0d after the arm, %0d of its block, with %0d vertex beats taken since",
               prims_accepted - arm_prims, position, vertices_accepted - arm_vertices);
    end else begin
      for (int k = 0; k < 400; k++) begin
        @(core_tick);
        if ((vtx_valid && vtx_ready) || (prim_valid && prim_ready))
          break;
      end
    end
    #(period_ns - DRIVE_DELAY - 0.2);
    rst_core_n = 1'b0;
    if (kind == 3) begin
      rst_ring_n = 1'b0;
      both_reset = 1'b1;
      fabric_reset = 1'b1;
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      ring_reset_window = 1'b1;
      pending_base_page = 0;
      pending_pages = 0;
    end
    $display("rst_core_n falls at cycle %0d: aw %0d w %0d b %0d, %0d responses outstanding", cycle, aw_count,
             w_count, b_count, writes_done - b_count);
    @(core_tick);
    core_reset_entered(resume_vertex, next_limit);
    repeat (2) @(core_tick);
    w_valid_at_grace = axi_wvalid;
    w_grace_beat_seen = 1'b0;
    idle_window = 1'b1;
    pulse_fence();
    repeat (4) @(core_tick);
    hold_w = 1'b0;
    if (kind == 4) begin
      repeat (16) @(core_tick);
      $display("axi_awready released at cycle %0d, axi_awvalid %0d, aw %0d w %0d", cycle, s_awvalid, aw_count, w_count);
      hold_aw = 1'b0;
      force_w = 1'b0;
    end
    repeat (kind == 3 ? 60 : 20) @(core_tick);

    // a write while the core is in reset is carried to it when the reset ends
    if (enable_in_reset) begin
      reg [31:0] back;
      ring_access(1'b1, REG_CONTROL, 32'd1, back);
      stream_hold = 1'b0;
      $display("CONTROL enable written in the core reset at cycle %0d", cycle);
      repeat (40) @(core_tick);
    end

    // Rise between edges. Both streams offer from the first edge after it when enable was written in the
    // reset, and otherwise from the enable write.
    present_prim = 1'b1;
    present_vertex = 1'b1;
    first_cycle_offer = !stream_hold;
    source_reset = 1'b0;
    @(core_tick);
    reset_rise_cycle = cycle;
    reset_phase = 2;
    #(0.25);
    rst_core_n = 1'b1;
    if (enable_in_reset)
      idle_window = 1'b0;
    if (kind == 3) begin
      rst_ring_n = 1'b1;
      fabric_reset = 1'b0;
      if (reset_valid_cycles > 0)
        $display("an AXI valid stayed high in %0d cycles of the reset, the last at edge %0d", reset_valid_cycles,
                 reset_valid_last - reset_fall_cycle + 1);
    end
    core_reset_left();
    repeat (9) @(core_tick);
    hold_b = 1'b0;
    reset_phase = 0;
    if (kind == 3) begin
      wait_ring(6);
      ring_reset_window = 1'b0;
      ring_release();
    end
    wait_ring(12);
    poll_enable = 1'b1;
    $display("core reset scenario %0d done at cycle %0d: aw %0d w %0d b %0d", kind, cycle, aw_count, w_count, b_count);
  endtask

  task automatic ring_reset_scenario();
    reg [31:0] command;
    ring_acquire();
    ring_reset_window = 1'b1;
    @(ring_tick);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 6'd0, NODE, REG_REGION_SIZE};
    @(ring_tick);
    ring_in_data = 32'h0000_0303;
    #(ring_period - 1.0 - 2.0);
    rst_ring_n = 1'b0;
    @(ring_tick);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(ring_tick);
    #(2.7);
    rst_ring_n = 1'b1;
    $display("rst_ring_n rises at ring cycle %0d", ring_cycle);
    pending_base_page = 0;
    pending_pages = 0;

    // words in the first three edges are dropped, the fourth edge is served
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 6'd0, NODE, REG_REGION_SIZE};
    @(ring_tick);
    if (s_ring_out_valid)
      fail("ring_out_valid after edge 0 of the ring reset");
    ring_in_data = 32'h0000_0505;
    @(ring_tick);
    if (s_ring_out_valid)
      fail("ring word forwarded from edge 1 after the ring reset");
    ring_in_data = {1'b0, 1'b0, 6'd0, NODE, REG_STATUS};
    @(ring_tick);
    if (s_ring_out_valid)
      fail("ring word forwarded from edge 2 after the ring reset");
    command = {1'b0, 1'b0, 6'd0, NODE, REG_CONTROL};
    ring_in_data = command;
    ring_words.delete();
    @(ring_tick);
    if (s_ring_out_valid)
      fail("ring word forwarded from edge 3 after the ring reset");
    ring_in_data = 32'hDEAD_BEEF;
    ring_expecting = 1'b1;
    ring_reset_window = 1'b0;
    @(ring_tick);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(ring_tick);
    ring_expecting = 1'b0;
    if (ring_words.size() != 2 || ring_words[0] != (command | 32'h4000_0000) || ring_words[1] != 32'd0)
      fail($sformatf("read of CONTROL at the fourth ring edge after reset returned %0d words", ring_words.size()));
    ring_release();
  endtask

  // A ring reset seen at one edge only holds the ring port flops for two cycles and resets no register.
  task automatic ring_pulse_scenario();
    ring_acquire();
    ring_reset_window = 1'b1;
    @(ring_tick);
    #(ring_period - 1.0 - 2.0);
    rst_ring_n = 1'b0;
    #(4.0);
    rst_ring_n = 1'b1;
    $display("rst_ring_n low across ring edge %0d only", ring_cycle + 1);
    wait_ring(8);
    ring_reset_window = 1'b0;
    ring_release();
  endtask

  // test_mode takes the reset port straight to the logic, so the ready outputs fall after the first edge
  task automatic test_mode_reset();
    bit ready_before;
    poll_enable = 1'b0;
    ring_acquire();
    ring_release();
    test_mode = 1'b1;
    repeat (4) @(core_tick);
    ready_before = s_vtx_ready && s_prim_ready;
    #(period_ns / 2.0);
    rst_core_n = 1'b0;
    @(core_tick);
    @(core_tick);
    if (!ready_before)
      fail("bench: the streams are not ready before the reset under test_mode");
    else if (s_vtx_ready || s_prim_ready)
      fail($sformatf("with test_mode high, vtx_ready %0d prim_ready %0d after the first edge of rst_core_n low",
                     s_vtx_ready, s_prim_ready));
    repeat (4) @(core_tick);
    #(period_ns / 2.0);
    rst_core_n = 1'b1;
    repeat (8) @(core_tick);
    test_mode = 1'b0;
    repeat (8) @(core_tick);
  endtask

  // main sequence
  int pc = 0;

  task automatic finish_run();
    int missing;
    longint quiet;
    // settle the fabric
    quiet = 0;
    for (int k = 0; k < 20000 && quiet < 300; k++) begin
      @(core_tick);
      if (aw_count == w_count && w_count == b_count && !s_awvalid && !s_wvalid)
        quiet++;
      else
        quiet = 0;
    end
    if (aw_count != w_count || w_count != b_count)
      fail($sformatf("AXI counts differ at the end: aw %0d w %0d b %0d", aw_count, w_count, b_count));
    if (vertex_pointer != vertex_total)
      fail($sformatf("%0d vertex beats taken, the model takes %0d", vertex_pointer, vertex_total));
    missing = 0;
    foreach (expect_position[key])
      if (!expect_done.exists(key)) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("region %0d of epoch %0d never reached memory", key % 65536, key / 65536));
      end
    for (int i = 0; i < log_chunk.size(); i++)
      if (!log_claimed[i] && log_epoch[i] == epoch)
        fail($sformatf("write to chunk %0d at cycle %0d belongs to no region", log_chunk[i], log_cycle[i]));
    if (latency_armed && !latency_done)
      fail("the block whose close latency is measured never reached memory");
    foreach (window_start[i]) begin
      longint cycles;
      longint vertices;
      longint allowed;
      longint lines;
      cycles = window_end[i] - window_start[i];
      if (window_drain[i]) begin
        lines = 0;
        foreach (log_cycle[k])
          if (log_cycle[k] > window_start[i] && log_cycle[k] <= window_end[i])
            lines++;
        $display("drain %s: %0d cycles from cycle %0d to %0d, %0d lines written, %0d entries in its blocks, %0.3f cycles a line, %0.3f an entry, %0d allowed",
                 window_label[i], cycles, window_start[i], window_end[i], lines, window_entries[i],
                 real'(cycles) / real'(lines), real'(cycles) / real'(window_entries[i]), window_allowed[i]);
        if (cycles > window_allowed[i])
          fail($sformatf("drain %s: %0d cycles for %0d entries, %0d allowed", window_label[i], cycles,
                         window_entries[i], window_allowed[i]));
        continue;
      end
      vertices = 0;
      foreach (vertex_cycle[k])
        if (vertex_cycle[k] > window_start[i] && vertex_cycle[k] <= window_end[i])
          vertices++;
      // Each stream is limited to one item every two cycles on its own, so the busier stream sets the
      // allowance. A window that holds each stream to the rate is allowed two cycles for every item of either.
      if (window_each[i])
        allowed = 2 * (window_prims[i] < vertices ? window_prims[i] : vertices);
      else
        allowed = 2 * (window_prims[i] > vertices ? window_prims[i] : vertices);
      $display("rate %s: %0d cycles from cycle %0d to %0d, %0d primitives, %0d vertex beats, %0.3f cycles a primitive, %0.3f a vertex, %0d allowed",
               window_label[i], cycles, window_start[i], window_end[i], window_prims[i], vertices,
               real'(cycles) / real'(window_prims[i]), real'(cycles) / real'(vertices), allowed);
      if (cycles > allowed)
        fail($sformatf("rate %s: %0d cycles for %0d primitives and %0d vertex beats, %0d allowed", window_label[i],
                       cycles, window_prims[i], vertices, allowed));
    end
    if (rate_opening || rate_closing || rate_start >= 0)
      fail("a rate window was opened and never closed");
    if (first_prim_cycle >= 0) begin
      longint cycles;
      cycles = last_prim_cycle - first_prim_cycle + 1;
      $display("FIGURE workload_cycles %0d", cycles);
      $display("FIGURE workload_primitives %0d", prims_in_window);
      $display("FIGURE workload_vertices %0d", vertices_at_last_prim);
      if (real'(cycles) > 2.0 * real'(prims_in_window) || real'(cycles) > 2.0 * real'(vertices_at_last_prim))
        fail($sformatf("workload took %0d cycles for %0d primitives and %0d vertices", cycles, prims_in_window,
                       vertices_at_last_prim));
    end
    $display("%0d primitives, %0d vertex beats, %0d writes, %0d regions checked", prims_accepted,
             vertices_accepted, writes_done, expect_done.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : sequencer
    reg [127:0] op;
    reg [31:0] value;
    int resume;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_case(test_name);

    // power-up, checked as a reset of both domains with the fabric reset alongside
    reset_fall_cycle = 1;
    reset_phase = 1;
    both_reset = 1'b1;
    fabric_reset = 1'b1;
    idle_window = 1'b1;
    repeat (5) @(ring_tick);
    rst_ring_n = 1'b1;
    repeat (30) @(core_tick);
    reset_rise_cycle = cycle;
    reset_phase = 2;
    #(0.2);
    rst_core_n = 1'b1;
    fabric_reset = 1'b0;
    reset_valid_cycles = 0;
    fork
      begin
        repeat (9) @(core_tick);
        reset_phase = 0;
        both_reset = 1'b0;
      end
    join_none
    repeat (5) @(ring_tick);
    initialised = 1'b1;
    poll_enable = 1'b1;
    last_progress = cycle;

    while (1) begin
      if (abort_stream) begin
        prim_valid = 1'b0;
        wait (!source_reset);
        while (pc < STIM_DEPTH && stim[pc][127:120] != OP_RESUME)
          pc++;
        pc++;
        abort_stream = 1'b0;
        continue;
      end
      op = stim[pc];
      pc++;
      // ring operations resume on the ring clock, so stream drives realign first
      if ($realtime != core_tick_time)
        @(core_tick);
      if (op[127:120] != OP_PRIM)
        prim_valid = 1'b0;
      case (op[127:120])
        OP_PRIM: send_prim(op[95:0], op[96]);
        OP_DELAY: wait_core(longint'(op[31:0]));
        OP_WRITE: begin
          if (op[100])
            register_write_async(op[79:64], op[31:0], int'(op[99:88]));
          else
            register_write(op[79:64], op[31:0]);
          if (!op[100])
            wait_ring(20);
        end
        OP_FENCE: begin
          while (regions_decoded <= regions_fenced)
            @(core_tick);
          pulse_fence();
          void'(live_start.pop_front());
          void'(live_length.pop_front());
          value = 32'(live_end.pop_front());
          void'(live_number.pop_front());
          regions_fenced++;
          head_check(value[21:0]);
        end
        // fences in consecutive cycles from the next edge, and the streams go on while HEAD is read
        OP_FENCES: begin
          while (regions_decoded < regions_fenced + int'(op[7:0]))
            @(core_tick);
          fence_valid = 1'b1;
          repeat (int'(op[7:0])) begin
            @(core_tick);
            void'(live_start.pop_front());
            void'(live_length.pop_front());
            value = 32'(live_end.pop_front());
            void'(live_number.pop_front());
            regions_fenced++;
          end
          fence_valid = 1'b0;
          fork
            head_check(value[21:0]);
          join_none
        end
        OP_STRAY: pulse_fence();
        OP_WAIT: begin
          while (regions_decoded < int'(op[31:0]))
            @(core_tick);
        end
        OP_CHECK: begin
          wait_ring(8);
          ring_access(1'b0, op[79:64], 32'd0, value);
          if ((value & op[63:32]) != op[31:0])
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", op[79:64], value, op[31:0],
                           op[63:32]));
        end
        OP_ERROR: error_countdown = int'(op[31:0]);
        OP_CORE_RESET: begin
          int limit;
          resume = pc;
          while (resume < STIM_DEPTH - 1 && stim[resume][127:120] != OP_RESUME)
            resume++;
          limit = vertex_total;
          for (int i = resume + 1; i < STIM_DEPTH && stim[i][127:120] != OP_END; i++)
            if (stim[i][127:120] == OP_RESUME) begin
              limit = int'(stim[i][31:0]);
              break;
            end
          core_reset_start(int'(op[3:0]), op[4], int'(stim[resume][31:0]), int'(op[15:8]), int'(op[23:16]),
                           int'(op[31:24]), limit);
        end
        OP_RESUME: begin
          if (!abort_stream)
            wait (abort_stream);
          pc--;
        end
        OP_RING_RESET: ring_reset_scenario();
        OP_RING_PULSE: ring_pulse_scenario();
        OP_TEST_RESET: test_mode_reset();
        OP_LATENCY: begin
          while (latency_armed && !latency_done && !abort_stream)
            @(core_tick);
          latency_reference = latency_last;
          latency_allowance = op[80] ? longint'(op[79:64]) : -1;
          latency_armed = 1'b1;
          latency_done = 1'b0;
          latency_start = -1;
          latency_mask = op[31:0];
          latency_bound = longint'(op[63:32]);
        end
        OP_FORWARD: ring_forward_check();
        OP_LANES: begin
          int spares;
          int lanes;
          wait_ring(30);
          ring_access(1'b0, REG_TAIL, 32'd0, value);
          spares = int'(value[21:0]) - int'(op[31:0]);
          lanes = spares / 3;
          if (spares % 3 != 0 || lanes < 2 || lanes > 6) begin
            fail($sformatf("TAIL reads %0d after the first region start, a region grant of %0d chunks and %0d spares",
                           value[21:0], op[31:0], spares));
          end else if (lanes != case_lanes) begin
            bit [15:0] first_index;
            first_index = vertex_index[vertex_pointer];
            $display("%0d lanes seen from the spares, case %s.lanes%0d", lanes, test_name, lanes);
            load_case($sformatf("%s.lanes%0d", test_name, lanes));
            if (case_lanes != lanes || vertex_index[vertex_pointer] != first_index)
              fail("the case for this lane count does not continue the one that was loaded");
          end
        end
        OP_RATE, OP_DRAIN: begin
          if (op[7:0] == 8'd1) begin
            rate_label = $sformatf("%0s", op[95:32]);
            rate_drain = op[127:120] == OP_DRAIN;
            rate_each = op[16];
            rate_opening = 1'b1;
          end else begin
            drain_allowed = longint'(op[63:32]);
            drain_entries = longint'(op[95:64]);
            rate_closing = 1'b1;
          end
        end
        OP_MODE: begin
          mode_gap = int'(op[7:0]);
          mode_aw_low = int'(op[15:8]);
          mode_w_low = int'(op[23:16]);
          mode_b_delay = int'(op[31:24]);
          measuring = op[32];
          mode_b_fixed = op[33];
        end
        OP_END: finish_run();
        default: begin
          fail($sformatf("unknown stimulus word %h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

  // watchdog
  reg [15:0] watch_registers [5] = '{REG_CONTROL, REG_STATUS, REG_REGIONS, 16'h20, REG_HEAD};

  initial begin : watchdog
    forever begin
      @(core_tick);
      if (cycle - last_progress > WATCHDOG_IDLE || cycle > WATCHDOG_TOTAL) begin
        fail($sformatf("watchdog: no transfer since cycle %0d, stimulus word %0d", last_progress, pc));
        $display("  primitives %0d, vertex beats %0d, aw %0d w %0d b %0d, regions %0d decoded %0d fenced",
                 prims_accepted, vertex_pointer, aw_count, w_count, b_count, regions_decoded, regions_fenced);
        $display("  prim valid %0d ready %0d, vtx valid %0d ready %0d, awvalid %0d wvalid %0d bvalid %0d",
                 s_prim_valid, s_prim_ready, s_vtx_valid, s_vtx_ready, s_awvalid, s_wvalid, s_bvalid);
        fork
          begin
            reg [31:0] value;
            poll_enable = 1'b0;
            foreach (watch_registers[k]) begin
              ring_access(1'b0, watch_registers[k], 32'd0, value);
              $display("  register %02h reads %08h", watch_registers[k], value);
            end
          end
          wait_ring(200);
        join_any
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end
  end

endmodule
