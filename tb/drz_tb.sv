// Self-checking top-level testbench of drz_top
`timescale 1ns / 1ps

module drz_tb;
  import drz_model_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire  [255:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  drz_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real           clk_period;
  real           ring_period;
  string         test_name;
  int            seed;
  drz_random     rng;
  drz_random     noise;
  drz_model      model;
  drz_ring_model ring;
  int            error_count;
  bit            finished;
  longint        core_edges;
  longint        ring_edges;
  bit            trace;
  longint        release_edge;

  // Stream source
  stream_beat_t  source [$];
  stream_beat_t  staged [$];
  bit            drive_valid;
  logic [63:0]   drive_data;
  bit            drive_user;
  bit            drive_last;
  logic          ready_seen;
  int            gap_used;
  bit            junk_idle;

  // Core reset requests
  bit            core_reset_pending;
  realtime       core_reset_at;
  real           core_reset_ns;
  realtime       core_reset_fall;
  int            core_reset_edges;
  int            core_resets;

  // Ring driver and ring reset requests
  drz_ring_request ring_queue [$];
  drz_ring_request ring_current;
  int            ring_byte;
  bit            ring_drive_valid;
  logic [7:0]    ring_drive_data;
  longint        ring_last_ours;
  bit            ring_reset_pending;
  longint        ring_reset_edge;
  int            ring_reset_length;
  int            ring_reset_count;
  int            ring_resets;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_period = 40.0;
    #7.3;
    forever
      #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // Reporting
  task automatic fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR at %0.3f ns (clk edge %0d, clk_ring edge %0d): %s", $realtime, core_edges, ring_edges, message);
    if (error_count >= 10)
      finish_bench();
  endtask

  task automatic collect_errors();
    while (ring.errors.size() > 0)
      fail(ring.errors.pop_front());
    while (model.fault.size() > 0)
      fail(model.fault.pop_front());
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("%s: %0d output beats checked, %0d tiles drained, %0d aborted, %0d pixels, %0d overflow events",
             test_name, model.beats_checked, model.tiles_drained, model.tiles_aborted, model.pixels_taken,
             model.overflow_events);
    $display("%s: %0d ring bytes checked, %0d accesses done, %0d refused, %0d core resets, %0d ring resets",
             test_name, ring.bytes_checked, ring.accesses_done, ring.accesses_refused, core_resets, ring_resets);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // Core side, once per clk cycle: outputs after the rising edge, then the
  // next inputs. Inputs change at the falling edge only.
  always @(negedge clk)
    core_cycle();

  task automatic core_cycle();
    bit accepted;
    string message;
    if (model == null || $realtime < 1.0)
      return;
    core_edges++;
    if (rst_n) begin
      accepted = drive_valid && ready_seen === 1'b1;
      model.clock(accepted, drive_data, drive_user, drive_last, $realtime);
      message = model.check(s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser);
      if (message != "")
        fail(message);
      if (trace && m_axis_tvalid === 1'b1)
        $display("BEAT %0d %h %h", core_edges - release_edge, m_axis_tdata, m_axis_tuser);
      if (accepted) begin
        void'(source.pop_front());
        drive_valid = 0;
      end
    end else begin
      core_reset_edges++;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b and m_axis_tvalid %b during rst_n", s_axis_tready, m_axis_tvalid));
    end
    ready_seen = rst_n ? s_axis_tready : 1'b0;
    collect_errors();
    core_reset_control();
    drive_source();
  endtask

  task automatic core_reset_control();
    if (rst_n && core_reset_pending && $realtime >= core_reset_at) begin
      rst_n = 1'b0;
      core_reset_pending = 0;
      core_reset_fall = $realtime;
      core_reset_edges = 0;
      core_resets++;
      ready_seen = 1'b0;
      model.reset_assert($realtime);
      fork
        check_core_fall();
      join_none
    end else if (!rst_n && core_reset_edges >= 4 && $realtime >= core_reset_fall + core_reset_ns - 0.001) begin
      rst_n = 1'b1;
      release_edge = core_edges;
      model.reset_release($realtime);
    end
  endtask

  task automatic check_core_fall();
    #0.5;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail("s_axis_tready or m_axis_tvalid did not fall at once with rst_n");
  endtask

  task automatic drive_source();
    logic [31:0] bits;
    if (!drive_valid && source.size() > 0) begin
      if (gap_used < source[0].gap) begin
        gap_used++;
      end else begin
        drive_valid = 1;
        drive_data = source[0].data;
        drive_user = source[0].user;
        drive_last = source[0].last;
        gap_used = 0;
      end
    end
    s_axis_tvalid = drive_valid;
    if (drive_valid) begin
      s_axis_tdata = drive_data;
      s_axis_tuser = drive_user;
      s_axis_tlast = drive_last;
    end else if (junk_idle) begin
      bits = noise.next();
      s_axis_tdata = {noise.next(), noise.next()};
      s_axis_tuser = bits[0];
      s_axis_tlast = bits[1];
    end else begin
      s_axis_tdata = '0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // Ring side, once per clk_ring cycle
  always @(negedge clk_ring)
    ring_cycle();

  task automatic ring_cycle();
    if (ring == null || $realtime < 1.0)
      return;
    ring_edges++;
    ring.sample(ring_drive_valid, ring_drive_data, ring_out_valid, ring_out_data, $realtime - ring_period / 2.0);
    collect_errors();
    ring_reset_control();
    ring_drive();
  endtask

  task automatic ring_reset_control();
    if (rst_ring_n && ring_reset_pending && ring_edges >= ring_reset_edge) begin
      rst_ring_n = 1'b0;
      ring_reset_pending = 0;
      ring_reset_count = 0;
      ring_resets++;
      ring.reset_assert();
      fork
        check_ring_fall();
      join_none
    end else if (!rst_ring_n) begin
      ring_reset_count++;
      if (ring_reset_count >= ring_reset_length) begin
        rst_ring_n = 1'b1;
        ring.reset_release();
      end
    end
  endtask

  task automatic check_ring_fall();
    #0.5;
    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
      fail("ring_out_valid did not fall at once with rst_ring_n");
  endtask

  task automatic ring_drive();
    drz_ring_request request;
    longint next;
    bit ours;
    if (ring_current != null) begin
      if (ring_byte < ring_current.bytes.size()) begin
        ring_drive_valid = 1;
        ring_drive_data = ring_current.bytes[ring_byte];
        ring_byte++;
      end else begin
        ring_current = null;
        ring_drive_valid = 0;
      end
    end else if (!ring_drive_valid && ring_queue.size() > 0) begin
      request = ring_queue[0];
      next = ring_edges + 1;
      ours = request.bytes[0] == NODE_ADDRESS;
      if (next >= request.not_before && (!ours || next - ring_last_ours >= request.spacing)) begin
        void'(ring_queue.pop_front());
        ring_current = request;
        request.start = next;
        if (ours)
          ring_last_ours = next;
        ring_drive_valid = 1;
        ring_drive_data = request.bytes[0];
        ring_byte = 1;
      end
    end else begin
      ring_drive_valid = 0;
    end
    ring_in_valid = ring_drive_valid;
    ring_in_data = ring_drive_valid ? ring_drive_data : noise.next();
  endtask

  // Ring transfers
  task automatic ring_transfer(drz_ring_request request, output drz_ring_record record);
    longint deadline;
    ring_queue.push_back(request);
    while (request.start == 0)
      @(negedge clk_ring);
    deadline = request.start + request.bytes.size() + RING_LATENCY + 3;
    while (ring_edges < deadline)
      @(negedge clk_ring);
    record = ring.records.exists(request.start) ? ring.records[request.start] : null;
  endtask

  function automatic drz_ring_request access_packet(bit write, int address, logic [31:0] data, logic [7:0] status);
    drz_ring_request request;
    request = new();
    request.bytes.push_back(NODE_ADDRESS);
    request.bytes.push_back({write, address[6:0]});
    request.bytes.push_back(data[7:0]);
    request.bytes.push_back(data[15:8]);
    request.bytes.push_back(data[23:16]);
    request.bytes.push_back(data[31:24]);
    request.bytes.push_back(status);
    return request;
  endfunction

  task automatic ring_access(bit write, int address, logic [31:0] data, output bit done, output logic [31:0] value,
                             input int spacing = RING_SPACING);
    drz_ring_request request;
    drz_ring_record record;
    request = access_packet(write, address, data, 8'h00);
    request.spacing = spacing;
    ring_transfer(request, record);
    done = 0;
    value = '0;
    if (record == null) begin
      fail($sformatf("ring access to register %0d was not forwarded", address));
    end else begin
      done = record.done;
      value = record.value;
    end
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    bit done;
    logic [31:0] value;
    ring_access(1, address, data, done, value);
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    bit done;
    ring_access(0, address, 0, done, value);
  endtask

  task automatic ring_expect(int address, logic [31:0] expected, string what);
    bit done;
    logic [31:0] value;
    ring_access(0, address, 0, done, value);
    if (done && value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
    if (!done)
      fail($sformatf("%s: read of register %0d refused", what, address));
  endtask

  task automatic ring_write_until_done(int address, logic [31:0] data);
    bit done;
    logic [31:0] value;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_access(1, address, data, done, value);
      if (done)
        return;
    end
    fail($sformatf("write of register %0d refused four times", address));
  endtask

  task automatic configure(int width, int height, int frames);
    ring_write(REG_FRAME_SIZE, {16'b0, height[7:0], width[7:0]});
    ring_write(REG_FRAMES, frames);
  endtask

  // Stream helpers
  task automatic stage_frame(drz_frame frame);
    for (int n = 0; n < frame.beat_count(); n++)
      staged.push_back(frame.beat(n));
  endtask

  task automatic stage_junk(int count);
    stream_beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat.data = {rng.next(), rng.next()};
      beat.user = 0;
      beat.last = rng.percent(30);
      beat.gap = 0;
      staged.push_back(beat);
    end
  endtask

  task automatic release_staged(int gap_percent, int gap_longest);
    stream_beat_t beat;
    while (staged.size() > 0) begin
      beat = staged.pop_front();
      beat.gap = (gap_percent > 0 && rng.percent(gap_percent)) ? rng.range(1, gap_longest) : 0;
      source.push_back(beat);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles)
      @(negedge clk_ring);
  endtask

  task automatic wait_drained();
    while (!(source.size() == 0 && !drive_valid && rst_n && model.state == CORE_SEARCH && model.pending.size() == 0))
      @(negedge clk);
    wait_core(2);
  endtask

  task automatic wait_tile(int number);
    while (!(model.tile_number >= number && model.state == CORE_TILE))
      @(negedge clk);
  endtask

  task automatic power_up();
    while (!(rst_n && model.state == CORE_SEARCH))
      @(negedge clk);
  endtask

  task automatic core_reset(realtime at, real length);
    core_reset_at = at;
    core_reset_ns = length;
    core_reset_pending = 1;
    while (core_reset_pending)
      @(negedge clk);
  endtask

  task automatic ring_reset(longint at, int length);
    ring_reset_edge = at;
    ring_reset_length = length;
    ring_reset_pending = 1;
    while (ring_reset_pending)
      @(negedge clk_ring);
  endtask

  // Frames
  function automatic drz_frame workload_frame(bit tile_start, bit on_grid);
    drz_frame frame;
    int weight;
    frame = new(34, 18);
    frame.tile_start = tile_start;
    for (int b = 0; b < BANDS; b++) begin
      weight = rng.range(32, 63);
      if (on_grid)
        frame.place(b, -2.0 + rng.range(0, 1), -2.0 + rng.range(0, 1), 2.0, 0.0, 0.0, 2.0, weight);
      else
        frame.place_rotated(b, 31.5 + rng.uniform(-1.5, 1.5), 15.5 + rng.uniform(-1.5, 1.5), rng.uniform(1.9, 2.1),
                            rng.uniform(-6.0, 6.0), weight);
    end
    frame.fill_all(rng, 2048, 4095, 2);
    frame.scramble(rng);
    return frame;
  endfunction

  function automatic drz_frame random_frame(int width, int height, bit tile_start, real scale_low, real scale_high,
                                            real turn, int bad_percent);
    drz_frame frame;
    real scale;
    frame = new(width, height);
    frame.tile_start = tile_start;
    for (int b = 0; b < BANDS; b++) begin
      scale = rng.uniform(scale_low, scale_high);
      frame.place_rotated(b, rng.uniform(4.0, 60.0), rng.uniform(2.0, 30.0), scale, rng.uniform(-turn, turn),
                          rng.range(0, 63));
    end
    frame.fill_all(rng, 0, 4095, bad_percent);
    frame.scramble(rng);
    return frame;
  endfunction

  function automatic drz_frame fixed_frame(int width, int height, bit tile_start);
    drz_frame frame;
    frame = new(width, height);
    frame.tile_start = tile_start;
    frame.fill_all(rng, 0, 4095, 0);
    frame.scramble(rng);
    return frame;
  endfunction

  task automatic stage_tile(int width, int height, int frames);
    for (int f = 0; f < frames; f++)
      stage_frame(random_frame(width, height, f == 0, 1.0, 3.0, 180.0, 5));
  endtask

  // Throughput and activity: full-size tiles with s_axis_tvalid held high
  task automatic test_workload();
    longint period;
    longint expected;
    int tiles;
    logic [31:0] value;
    tiles = 3;
    power_up();
    for (int t = 0; t < tiles; t++)
      for (int f = 0; f < 16; f++)
        stage_frame(workload_frame(f == 0, f == 0));
    release_staged(0, 0);

    // Reads while busy
    wait_tile(2);
    wait_core(2000);
    ring_read(REG_STATUS, value);
    if (value[8] !== 1'b1)
      fail("STATUS bit 8 low in the middle of a tile");
    ring_read(REG_FRAME_COUNT, value);

    wait_drained();
    period = model.tile_first_cycle[tiles - 1] - model.tile_first_cycle[tiles - 2];
    expected = 16 * (HEADER_BEATS + 34 * 18) + FLUSH_CYCLES;
    $display("FIGURE tile_cycles %0d", period);
    for (int t = 1; t < tiles; t++)
      if (model.tile_first_cycle[t] - model.tile_first_cycle[t - 1] != expected)
        fail($sformatf("tile period %0d cycles, expected %0d", model.tile_first_cycle[t] - model.tile_first_cycle[t - 1],
                       expected));
    ring_expect(REG_TILE_COUNT, tiles, "tiles drained");
    ring_expect(REG_FRAME_COUNT, 16 * tiles, "frames stacked");
    ring_read(REG_STATUS, value);
  endtask

  // Random valid gaps, with idle inputs driven to noise
  task automatic test_stalls();
    int width;
    int height;
    int frames;
    int tiles;
    int gap_percent;
    int gap_longest;
    logic [31:0] value;
    power_up();
    width = rng.range(3, 12);
    height = rng.range(2, 8);
    frames = rng.range(1, 5);
    tiles = 5;
    gap_percent = seed % 2 == 0 ? 30 : 8;
    gap_longest = seed % 2 == 0 ? 4 : 40;
    $display("stalls: %0d x %0d, %0d frames, gaps in %0d%% of beats up to %0d cycles", width, height, frames,
             gap_percent, gap_longest);
    configure(width, height, frames);
    junk_idle = 1;
    for (int t = 0; t < tiles; t++) begin
      if (rng.percent(50))
        stage_junk(rng.range(1, 6));
      if (rng.percent(30))
        stage_frame(random_frame(width, height, 0, 1.0, 3.0, 180.0, 5));
      for (int f = 0; f < frames; f++)
        stage_frame(random_frame(width, height, f == 0, 0.8, 3.6, 180.0, 5));
    end
    release_staged(gap_percent, gap_longest);
    wait_tile(3);
    ring_read(REG_FRAME_COUNT, value);
    ring_read(REG_STATUS, value);
    wait_drained();
    ring_expect(REG_TILE_COUNT, tiles, "tiles drained");
    ring_expect(REG_FRAME_COUNT, tiles * frames, "frames stacked");
  endtask

  // Back-to-back hits on one cell, and tiles that meet at the same cells
  task automatic test_forwarding();
    drz_frame frame;
    power_up();

    // a a a a: every drop of a frame on one footprint
    configure(6, 4, 2);
    for (int f = 0; f < 2; f++) begin
      frame = fixed_frame(6, 4, f == 0);
      frame.place(0, 10.5, 7.5, 0.0, 0.0, 0.0, 0.0, 63);
      frame.place(1, 20.0, 9.0, 0.0, 0.0, 0.0, 0.0, 20);
      frame.place(2, 33.25 + f, 18.75, 0.0, 0.0, 0.0, 0.0, 30);
      frame.place(3, 62.5, 30.5, 0.0, 0.0, 0.0, 0.0, 63);
      stage_frame(frame);
    end
    release_staged(0, 0);
    wait_drained();

    // a b a c a: two columns, the first of which stays on one cell
    configure(2, 12, 2);
    for (int f = 0; f < 2; f++) begin
      frame = fixed_frame(2, 12, f == 0);
      frame.place(0, 8.1 + 0.02 * f, 3.3, 2.7, 0.0, 0.4, 0.0, 63);
      frame.place(1, 3.3, 8.1, 0.0, 2.7, 0.0, 0.4, 63);
      frame.place(2, 9.1, 20.6, 2.7, 0.0, 0.4, 0.0, 63);
      frame.place(3, 20.1, 12.1, 2.7, 2.7, 0.4, 0.4, 63);
      stage_frame(frame);
    end
    release_staged(0, 0);
    wait_drained();

    // a b c a
    configure(3, 8, 2);
    for (int f = 0; f < 2; f++) begin
      frame = fixed_frame(3, 8, f == 0);
      frame.place(0, 4.1, 5.3, 2.0, 0.0, 0.3, 0.0, 63);
      frame.place(1, 5.3, 4.1, 0.0, 2.0, 0.0, 0.3, 63);
      frame.place(2, 40.1, 20.3, -2.0, 0.0, 0.3, 0.0, 63);
      frame.place(3, 30.1, 10.1, 0.0, 2.0, 0.3, 0.3, 63);
      stage_frame(frame);
    end
    release_staged(0, 0);
    wait_drained();

    // Small random steps
    configure(8, 6, 3);
    for (int t = 0; t < 2; t++)
      for (int f = 0; f < 3; f++) begin
        frame = fixed_frame(8, 6, f == 0);
        for (int b = 0; b < BANDS; b++)
          frame.place(b, rng.uniform(4.0, 50.0), rng.uniform(4.0, 24.0), rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2),
                      rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2), rng.range(16, 63));
        stage_frame(frame);
      end
    release_staged(0, 0);
    wait_drained();

    // A frame turned by 180 degrees ends on the cells where the next tile starts
    configure(6, 4, 2);
    frame = random_frame(6, 4, 1, 1.5, 2.5, 180.0, 0);
    stage_frame(frame);
    frame = fixed_frame(6, 4, 0);
    for (int b = 0; b < BANDS; b++)
      frame.place(b, 10.3 + 0.1 * b, 6.6, -2.0, 0.0, 0.0, -2.0, 63);
    stage_frame(frame);

    frame = fixed_frame(6, 4, 1);
    for (int b = 0; b < BANDS; b++)
      frame.place(b, 0.3 + 0.1 * b, 0.6, 2.0, 0.0, 0.0, 2.0, 63);
    stage_frame(frame);
    frame = fixed_frame(6, 4, 0);
    for (int b = 0; b < BANDS; b++)
      frame.place(b, 52.3 + 0.1 * b, 24.6, 2.0, 0.0, 0.0, 2.0, 63);
    stage_frame(frame);

    frame = fixed_frame(6, 4, 1);
    for (int b = 0; b < BANDS; b++)
      frame.place(b, 62.3 + 0.1 * b, 30.6, -2.0, 0.0, 0.0, -2.0, 63);
    stage_frame(frame);
    stage_frame(random_frame(6, 4, 0, 1.5, 2.5, 180.0, 0));

    stage_tile(6, 4, 2);
    release_staged(0, 0);
    wait_drained();
    if (model.tiles_drained != 9)
      fail($sformatf("%0d tiles drained, expected 9", model.tiles_drained));
  endtask

  // Clipping, scales far from 2, bad pixels and saturation of both sums
  task automatic test_edges();
    drz_frame frame;
    logic [31:0] value;
    power_up();
    configure(8, 6, 3);

    // Clipping at the four edges, from negative origins too
    for (int f = 0; f < 3; f++) begin
      frame = fixed_frame(8, 6, f == 0);
      frame.place(0, -3.7 - f, 10.2, 1.0, 0.0, 0.0, 1.0, 63);
      frame.place(1, 59.6 + f, 12.4, 1.0, 0.0, 0.0, 1.0, 63);
      frame.place(2, 20.3, -2.3 - f, 1.0, 0.0, 0.0, 1.0, 63);
      frame.place(3, 40.8, 28.9 + f, 1.0, 0.0, 0.0, 1.0, 63);
      stage_frame(frame);
    end
    for (int f = 0; f < 3; f++) begin
      frame = fixed_frame(8, 6, f == 0);
      frame.place(0, -1.5, -1.5, 1.3, 0.2, -0.2, 1.3, 63);
      frame.place(1, 62.4, 30.7, -1.1, 0.0, 0.0, -1.1, 63);
      frame.place(2, -9.9, 29.5, 1.7, -0.3, 0.3, 1.7, 63);
      frame.place(3, 70.2, -3.1, -1.6, 0.5, -0.5, -1.6, 63);
      stage_frame(frame);
    end

    // Scales far from 2
    for (int f = 0; f < 3; f++) begin
      frame = fixed_frame(8, 6, f == 0);
      frame.place(0, 20.2, 10.3, 0.5, 0.0, 0.0, 0.5, 63);
      frame.place(1, 1.1, 1.2, 3.9, 0.0, 0.0, 3.9, 63);
      frame.place(2, 30.0, 20.0, -1.3, 0.0, 0.0, -1.3, 63);
      frame.place_rotated(3, 32.0, 16.0, 1.0, 45.0, 63);
      stage_frame(frame);
    end

    // Bad pixels and small frame weights. With fw = 1 a drop centred on a
    // cell corner rounds to nothing in all four cells.
    for (int f = 0; f < 3; f++) begin
      frame = random_frame(8, 6, f == 0, 1.5, 2.5, 180.0, 40);
      frame.header[6][1][5:0] = 0;
      frame.header[6][2][5:0] = 1;
      frame.header[6][3][5:0] = 2;
      frame.place(0, 10.5 + 2 * f, 4.5, 2.0, 0.0, 0.0, 2.0, 1);
      stage_frame(frame);
    end
    release_staged(0, 0);
    wait_drained();
    ring_read(REG_STATUS, value);

    // Saturation: band 0 fills both sums, band 1 only the weight sum
    for (int f = 0; f < 3; f++) begin
      frame = fixed_frame(8, 6, f == 0);
      frame.place(0, 10.0, 5.0, 0.0, 0.0, 0.0, 0.0, 63);
      frame.place(1, 20.0, 9.0, 0.0, 0.0, 0.0, 0.0, 63);
      frame.place_rotated(2, 32.0, 16.0, 2.0, 10.0, 40);
      frame.place_rotated(3, 32.0, 16.0, 2.0, -10.0, 40);
      for (int i = 0; i < 48; i++) begin
        frame.pixel[i][11:0] = 12'd4095;
        frame.pixel[i][12] = 1'b0;
        frame.pixel[i][27:16] = 12'd1 + i % 3;
        frame.pixel[i][28] = 1'b0;
      end
      stage_frame(frame);
    end
    release_staged(0, 0);
    wait_drained();
    ring_expect(REG_STATUS, 32'h0000_0030, "overflow of bands 0 and 1");
    ring_write(REG_STATUS, 32'h0000_0010);
    ring_expect(REG_STATUS, 32'h0000_0020, "overflow of band 0 cleared alone");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_expect(REG_STATUS, 32'h0000_0000, "overflow cleared");

    // Saturation in each bank alone: every pixel of every band drops on one
    // cell of the bank's parity, exactly on the grid
    configure(8, 6, 1);
    for (int bank = 0; bank < 4; bank++) begin
      frame = fixed_frame(8, 6, 1);
      for (int band = 0; band < 4; band++)
        frame.place(band, 10.0 + bank % 2, 4.0 + bank / 2, 0.0, 0.0, 0.0, 0.0, 63);
      stage_frame(frame);
      release_staged(0, 0);
      wait_drained();
      ring_expect(REG_STATUS, 32'h0000_00F0, $sformatf("overflow from bank %0d", bank));
      ring_write(REG_STATUS, 32'h0000_00F0);
      ring_expect(REG_STATUS, 32'h0000_0000, $sformatf("overflow from bank %0d cleared", bank));
    end

    // Coordinates that wrap modulo 2^24
    configure(240, 2, 1);
    frame = fixed_frame(240, 2, 1);
    frame.place(0, 127.0, 3.5, 3.99, 0.0, 0.0, 1.0, 63);
    frame.place(1, -128.0, 5.5, -3.99, 0.01, 0.0, 1.0, 63);
    frame.place(2, 10.5, 127.5, 0.01, 3.99, 1.0, 0.0, 63);
    frame.place(3, 0.25, 0.25, 0.27, 0.13, 3.9, 3.9, 63);
    stage_frame(frame);
    release_staged(0, 0);
    wait_drained();
    ring_read(REG_STATUS, value);

    // Frames of one pixel, and of one column
    configure(1, 1, 16);
    for (int t = 0; t < 2; t++)
      for (int f = 0; f < 16; f++)
        stage_frame(random_frame(1, 1, f == 0, 1.0, 3.0, 180.0, 0));
    release_staged(0, 0);
    wait_drained();
    configure(1, 255, 1);
    frame = fixed_frame(1, 255, 1);
    frame.place(0, 3.5, -1.0, 0.0, 0.0, 0.2, 0.13, 63);
    frame.place(1, 60.5, 33.0, 0.0, 0.0, -0.24, -0.13, 63);
    frame.place(2, 0.0, 0.0, 0.0, 0.0, 0.25, 0.125, 63);
    frame.place(3, 12.7, 2.2, 0.0, 0.0, 0.0, 0.12, 63);
    stage_frame(frame);
    release_staged(0, 0);
    wait_drained();
    ring_read(REG_STATUS, value);
  endtask

  // Framing errors and resynchronization
  task automatic test_framing();
    int base;
    int frame_beats;
    logic [31:0] value;
    power_up();
    configure(5, 3, 3);
    frame_beats = HEADER_BEATS + 15;
    junk_idle = 1;

    stage_tile(5, 3, 3);

    // tuser early: on a pixel of frame 1
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + frame_beats + HEADER_BEATS + 4].user = 1;
    stage_tile(5, 3, 3);
    release_staged(0, 0);
    wait_drained();
    ring_expect(REG_STATUS, 32'h0000_0001, "framing error after tuser on a pixel");
    ring_write(REG_STATUS, 32'h0000_0001);
    ring_expect(REG_STATUS, 32'h0000_0000, "framing error cleared");

    // tuser late: frame 2 marks its second header beat
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + 2 * frame_beats].user = 0;
    staged[base + 2 * frame_beats + 1].user = 1;
    stage_tile(5, 3, 3);

    // tuser missing on frame 1
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + frame_beats].user = 0;
    stage_tile(5, 3, 3);

    // tlast early in the first frame
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + HEADER_BEATS + 3].last = 1;
    stage_tile(5, 3, 3);

    // tlast late: one beat after the last pixel of frame 1
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + 2 * frame_beats - 1].last = 0;
    staged[base + 2 * frame_beats].last = 1;
    stage_tile(5, 3, 3);

    // tlast missing on the tile's last pixel
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + 3 * frame_beats - 1].last = 0;
    stage_tile(5, 3, 3);

    // tlast on a header beat
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + frame_beats + 3].last = 1;
    stage_tile(5, 3, 3);

    // Tile-start bit in frame 1: that frame must not start the next tile
    base = staged.size();
    stage_tile(5, 3, 3);
    staged[base + frame_beats + HEADER_BEATS - 1].data[15] = 1;
    stage_tile(5, 3, 3);
    release_staged(20, 3);
    wait_drained();
    ring_expect(REG_STATUS, 32'h0000_0001, "framing error sticky");

    // A tile cut short by the next tile's first frame, which is lost with it
    base = staged.size();
    stage_tile(5, 3, 3);
    staged = staged[0 : base + frame_beats + HEADER_BEATS + 6];
    stage_tile(5, 3, 3);
    stage_tile(5, 3, 3);

    // Step search: tlast ignored, tuser restarts the header, a frame without
    // the tile-start bit is dropped
    stage_junk(4);
    base = staged.size();
    stage_tile(5, 3, 1);
    staged = staged[0 : base + 2];
    stage_frame(random_frame(5, 3, 0, 1.0, 3.0, 180.0, 5));
    base = staged.size();
    stage_frame(random_frame(5, 3, 1, 1.0, 3.0, 180.0, 5));
    staged = staged[0 : base + 5];
    stage_tile(5, 3, 3);
    release_staged(10, 2);
    wait_drained();

    // A configuration write in mid-tile takes effect when the tile aborts
    configure(8, 8, 3);
    ring_write(REG_STATUS, 32'h0000_0001);
    base = staged.size();
    stage_tile(8, 8, 3);
    staged[base + 2 * (HEADER_BEATS + 64) + HEADER_BEATS + 10].user = 1;
    release_staged(0, 0);
    wait_tile(model.tile_number + 1);
    ring_write(REG_FRAME_SIZE, 32'h0000_0305);
    ring_write(REG_FRAMES, 2);
    wait_drained();
    stage_tile(5, 3, 2);
    stage_tile(5, 3, 2);
    release_staged(0, 0);
    wait_drained();
    ring_expect(REG_STATUS, 32'h0000_0001, "framing error of the aborted tile");
    // A header gathered in step search can take its seventh beat from a
    // pixel whose ignored bit 15 is set, and start a tile that aborts later
    if (model.tiles_aborted < 10)
      fail($sformatf("%0d tiles aborted, expected 10 or more", model.tiles_aborted));
  endtask

  // Registers, packets for other nodes and the ring's own rules
  task automatic test_ring();
    drz_ring_request request;
    drz_ring_record record;
    logic [31:0] value;
    bit done;
    power_up();

    // Reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after reset");
    ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after reset");
    ring_expect(REG_FRAMES, FRAMES_RESET, "FRAMES after reset");
    ring_expect(REG_STATUS, 0, "STATUS after reset");
    ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after reset");
    ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after reset");
    ring_expect(7, 0, "register 7");
    ring_expect(127, 0, "register 127");

    // Writes, clamping and read-only registers
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    ring_expect(REG_CONTROL, 32'h0, "CONTROL disabled");
    wait_core(30);
    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL enabled");
    ring_write(REG_FRAME_SIZE, 32'h0);
    ring_expect(REG_FRAME_SIZE, 32'h0101, "FRAME_SIZE written as 0");
    ring_write(REG_FRAME_SIZE, 32'h00AB_CD00);
    ring_expect(REG_FRAME_SIZE, 32'hCD01, "FRAME_SIZE with width 0");
    ring_write(REG_FRAME_SIZE, 32'hFFFF_FFFF);
    ring_expect(REG_FRAME_SIZE, 32'hFFFF, "FRAME_SIZE all ones");
    ring_write(REG_FRAME_SIZE, 32'h1234_0078);
    ring_expect(REG_FRAME_SIZE, 32'h0178, "FRAME_SIZE with height 0");
    ring_write(REG_FRAMES, 0);
    ring_expect(REG_FRAMES, 1, "FRAMES written as 0");
    ring_write(REG_FRAMES, 17);
    ring_expect(REG_FRAMES, 16, "FRAMES written as 17");
    ring_write(REG_FRAMES, 31);
    ring_expect(REG_FRAMES, 16, "FRAMES written as 31");
    ring_write(REG_FRAMES, 32'hFFFF_FFE5);
    ring_expect(REG_FRAMES, 5, "FRAMES with high bits");
    ring_write(REG_FRAMES, 32'h20);
    ring_expect(REG_FRAMES, 1, "FRAMES written as 32");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_expect(REG_STATUS, 0, "STATUS after clearing nothing");
    ring_write(REG_TILE_COUNT, 32'hFFFF_FFFF);
    ring_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    ring_expect(REG_TILE_COUNT, 0, "TILE_COUNT after a write");
    ring_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    ring_write(7, 32'hFFFF_FFFF);
    ring_write(85, 32'h5555_5555);
    ring_expect(7, 0, "register 7 after a write");
    ring_expect(85, 0, "register 85 after a write");

    // Each write reaches its own register alone
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_FRAME_SIZE, 32'h0000_0203);
    ring_write(REG_FRAMES, 32'h5);
    ring_write(REG_ID, 32'hFFFF_FFFE);
    ring_write(REG_STATUS, 32'hFFFF_FFFE);
    ring_write(REG_TILE_COUNT, 32'hFFFF_FFFE);
    ring_write(REG_FRAME_COUNT, 32'hFFFF_FFFE);
    ring_write(7, 32'hFFFF_FFFE);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL after writes elsewhere");
    ring_expect(REG_FRAME_SIZE, 32'h0203, "FRAME_SIZE after writes elsewhere");
    ring_expect(REG_FRAMES, 5, "FRAMES after writes elsewhere");
    ring_write(REG_FRAMES, 32'h0000_0E02);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL after a FRAMES write");
    ring_expect(REG_FRAME_SIZE, 32'h0203, "FRAME_SIZE after a FRAMES write");
    ring_write(REG_FRAME_SIZE, 32'h0000_0E06);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL after a FRAME_SIZE write");
    ring_expect(REG_FRAMES, 2, "FRAMES after a FRAME_SIZE write");
    ring_write(REG_CONTROL, 32'h0000_0E07);
    ring_expect(REG_FRAME_SIZE, 32'h0E06, "FRAME_SIZE after a CONTROL write");
    ring_expect(REG_FRAMES, 2, "FRAMES after a CONTROL write");

    // Counters
    configure(4, 3, 2);
    stage_tile(4, 3, 2);
    stage_tile(4, 3, 2);
    release_staged(0, 0);
    wait_drained();
    ring_expect(REG_TILE_COUNT, 2, "TILE_COUNT");
    ring_expect(REG_FRAME_COUNT, 4, "FRAME_COUNT");

    // Writes in mid-tile take effect at the next tile
    configure(14, 14, 2);
    stage_tile(14, 14, 2);
    stage_tile(4, 3, 1);
    stage_tile(4, 3, 1);
    release_staged(0, 0);
    wait_tile(model.tile_number + 1);
    ring_write(REG_FRAME_SIZE, 32'h0000_0304);
    ring_write(REG_FRAMES, 1);
    ring_write(REG_CONTROL, 0);
    ring_expect(REG_CONTROL, 0, "CONTROL reads the value written in mid-tile");
    ring_read(REG_STATUS, value);
    ring_read(REG_FRAME_COUNT, value);
    while (model.state != CORE_FLUSH)
      @(negedge clk);
    ring_read(REG_TILE_COUNT, value);
    ring_read(REG_STATUS, value);
    while (model.state != CORE_SEARCH)
      @(negedge clk);
    wait_core(200);
    if (source.size() == 0)
      fail("the stream went on while disabled");
    ring_write(REG_CONTROL, 1);
    wait_drained();

    // Disabled during the drain: no tile is in progress, so at once
    stage_tile(4, 3, 1);
    stage_tile(4, 3, 1);
    release_staged(0, 0);
    while (model.state != CORE_FLUSH)
      @(negedge clk);
    ring_write(REG_CONTROL, 0);
    while (model.state != CORE_SEARCH)
      @(negedge clk);
    wait_core(100);
    ring_write(REG_CONTROL, 1);
    wait_drained();

    // Packets for other nodes pass unchanged
    for (int n = 0; n < 6; n++) begin
      request = new();
      request.bytes.push_back(n == 0 ? 8'h3B : n == 1 ? 8'h00 : n == 2 ? 8'hFF : rng.next());
      if (request.bytes[0] == NODE_ADDRESS)
        request.bytes[0] = 8'h39;
      request.bytes.push_back(8'h81);
      for (int i = 0; i < n * 2; i++)
        request.bytes.push_back(rng.next());
      ring_transfer(request, record);
    end
    ring_expect(REG_CONTROL, 1, "CONTROL after packets for other nodes");

    // Extra bytes after byte 6, and status bits that pass
    request = access_packet(1, REG_FRAMES, 32'h0000_0007, 8'hA4);
    request.bytes.push_back(8'h11);
    request.bytes.push_back(8'h22);
    request.bytes.push_back(8'h33);
    ring_transfer(request, record);
    ring_expect(REG_FRAMES, 7, "FRAMES from a long packet");
    request = access_packet(0, REG_FRAME_SIZE, 32'hDEAD_BEEF, 8'hFC);
    request.bytes.push_back(8'h44);
    ring_transfer(request, record);

    // Packets for this node that end before byte 6
    request = access_packet(1, REG_FRAMES, 32'h0000_0003, 8'h00);
    void'(request.bytes.pop_back());
    ring_transfer(request, record);
    request = access_packet(1, REG_FRAMES, 32'h0000_0003, 8'h00);
    request.bytes = request.bytes[0:2];
    ring_transfer(request, record);
    request = access_packet(0, REG_FRAMES, 32'h0000_0000, 8'h00);
    request.bytes = request.bytes[0:3];
    ring_transfer(request, record);
    request = new();
    request.bytes.push_back(NODE_ADDRESS);
    ring_transfer(request, record);
    ring_expect(REG_FRAMES, 7, "FRAMES after short packets");

    // Accesses closer than 16 cycles: either outcome, consistent with the reply
    ring_write(REG_FRAMES, 3);
    ring_access(1, REG_FRAMES, 9, done, value, 9);
    if (done)
      $display("ring: a write 9 cycles after another was done");
    else
      $display("ring: a write 9 cycles after another was refused");
    ring_expect(REG_FRAMES, done ? 9 : 3, "FRAMES after a close write");
    ring_access(0, REG_FRAMES, 0, done, value, 8);
    ring_access(1, REG_FRAME_SIZE, 32'h0405, done, value, 12);
    ring_read(REG_FRAME_SIZE, value);
    ring_access(0, REG_ID, 0, done, value, 14);
    ring_access(1, REG_FRAMES, 2, done, value, 15);
    ring_read(REG_FRAMES, value);

    // Reads during the drain, and traffic for other nodes throughout
    configure(6, 5, 2);
    stage_tile(6, 5, 2);
    stage_tile(6, 5, 2);
    release_staged(0, 0);
    fork
      begin
        for (int n = 0; n < 12; n++) begin
          request = new();
          request.bytes.push_back(8'h10 + n);
          for (int i = 0; i < 7; i++)
            request.bytes.push_back(rng.next());
          ring_queue.push_back(request);
        end
      end
    join_none
    while (model.state != CORE_FLUSH)
      @(negedge clk);
    ring_read(REG_STATUS, value);
    ring_read(REG_TILE_COUNT, value);
    wait_drained();
    ring_read(REG_TILE_COUNT, value);
    ring_read(REG_FRAME_COUNT, value);
  endtask

  // Each reset alone, together, at least length, in mid-traffic
  task automatic test_resets();
    drz_ring_request request;
    drz_ring_request dropped;
    drz_ring_record record;
    logic [31:0] value;
    bit done;
    power_up();
    configure(6, 4, 4);

    // rst_ring_n in mid-traffic cuts a read in flight, and a packet in the
    // first cycle after release is dropped whole
    for (int t = 0; t < 3; t++)
      stage_tile(6, 4, 4);
    release_staged(0, 0);
    wait_tile(model.tile_number + 1);
    request = access_packet(0, REG_FRAME_SIZE, 0, 8'h00);
    ring_queue.push_back(request);
    while (request.start == 0)
      @(negedge clk_ring);
    dropped = access_packet(1, REG_FRAMES, 9, 8'h00);
    dropped.spacing = 0;
    dropped.not_before = request.start + 8;
    ring_queue.push_back(dropped);
    ring_reset(request.start + 3, 4);
    wait_ring(24);
    if (dropped.start != request.start + 8)
      fail($sformatf("packet after rst_ring_n started at edge %0d, not %0d", dropped.start, request.start + 8));
    if (ring.records.exists(dropped.start))
      fail("a packet that started in the first cycle after rst_ring_n was forwarded");

    // The same at the least length, two cycles
    dropped = access_packet(1, REG_FRAMES, 11, 8'h00);
    dropped.spacing = 0;
    dropped.not_before = ring_edges + 7;
    ring_queue.push_back(dropped);
    ring_reset(ring_edges + 4, 2);
    wait_ring(24);
    if (dropped.start != ring_reset_edge + 3)
      fail($sformatf("packet after rst_ring_n started at edge %0d, not %0d", dropped.start, ring_reset_edge + 3));
    if (ring.records.exists(dropped.start))
      fail("a packet that started in the first cycle after a two-cycle rst_ring_n was forwarded");
    ring_expect(REG_FRAMES, 4, "FRAMES kept through rst_ring_n");
    ring_expect(REG_FRAME_SIZE, 32'h0406, "FRAME_SIZE kept through rst_ring_n");

    // A ring reset that ends inside a long packet, whose tail reads as writes
    // of FRAMES to this node at every even byte: the tail must be ignored.
    // Two offsets of the reset, so that the first byte after it is 3A in one.
    for (int offset = 1; offset <= 2; offset++) begin
      request = new();
      for (int i = 0; i < 10; i++) begin
        request.bytes.push_back(8'h3A);
        request.bytes.push_back(8'h83);
      end
      ring_queue.push_back(request);
      while (request.start == 0)
        @(negedge clk_ring);
      ring_reset(request.start + offset, 2);
      wait_ring(40);
      ring_expect(REG_FRAMES, 4, $sformatf("FRAMES after a packet's tail past rst_ring_n, offset %0d", offset));
    end
    wait_drained();
    if (model.tiles_drained != 3)
      fail($sformatf("%0d tiles drained through rst_ring_n, expected 3", model.tiles_drained));

    // A write cut by rst_ring_n after its request: either outcome, then read
    request = access_packet(1, REG_FRAMES, 7, 8'h00);
    ring_queue.push_back(request);
    while (request.start == 0)
      @(negedge clk_ring);
    ring_reset(request.start + 8, 3);
    wait_ring(24);
    ring_read(REG_FRAMES, value);
    $display("resets: a write cut by rst_ring_n left FRAMES at %0d", value);
    ring_write(REG_FRAMES, 4);

    // rst_n for four cycles in mid-tile while the source keeps streaming
    for (int t = 0; t < 4; t++)
      stage_tile(6, 4, 4);
    release_staged(0, 0);
    wait_tile(model.tile_number + 2);
    while (!(model.frame_index == 1 && model.header_index == HEADER_BEATS && model.pixel_index > 5))
      @(negedge clk);
    core_reset($realtime, 0.0);
    while (!rst_n)
      @(negedge clk);
    // A ring access at once after rst_n, then the configuration during the
    // clear sweep, before the stream can start a tile
    ring_access(1, REG_FRAME_SIZE, 32'h0406, done, value);
    ring_write_until_done(REG_FRAME_SIZE, 32'h0406);
    ring_write_until_done(REG_FRAMES, 4);
    if (model.state != CORE_CLEARING)
      fail("configuration after rst_n outlasted the clear sweep");
    wait_drained();
    if (model.tiles_drained != 6)
      fail($sformatf("%0d tiles drained, expected 6", model.tiles_drained));

    // rst_n in the drain
    stage_tile(6, 4, 4);
    stage_tile(6, 4, 4);
    release_staged(0, 0);
    while (!(model.state == CORE_FLUSH && model.pending.size() > 0 && model.pending.size() < 300))
      @(negedge clk);
    core_reset($realtime, 50.0);
    while (!rst_n)
      @(negedge clk);
    wait_ring(6);
    ring_write_until_done(REG_FRAME_SIZE, 32'h0406);
    ring_write_until_done(REG_FRAMES, 4);
    wait_drained();

    // Both resets together in mid-traffic, ring released first
    stage_tile(6, 4, 4);
    stage_tile(6, 4, 4);
    release_staged(0, 0);
    wait_tile(model.tile_number + 1);
    wait_core(40);
    request = access_packet(0, REG_STATUS, 0, 8'h00);
    ring_queue.push_back(request);
    while (request.start == 0)
      @(negedge clk_ring);
    fork
      ring_reset(request.start + 2, 2);
      core_reset($realtime + ring_period * 3.0, 4 * ring_period);
    join
    while (!rst_n)
      @(negedge clk);
    wait_ring(12);
    ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after both resets");
    ring_write_until_done(REG_FRAME_SIZE, 32'h0406);
    ring_write_until_done(REG_FRAMES, 4);
    wait_drained();

    // Both together again, core released first
    stage_tile(6, 4, 4);
    release_staged(0, 0);
    wait_tile(model.tile_number + 1);
    fork
      core_reset($realtime, 0.0);
      ring_reset(ring_edges + 1, 4);
    join
    while (!rst_n)
      @(negedge clk);
    wait_ring(8);
    ring_write_until_done(REG_FRAME_SIZE, 32'h0406);
    ring_write_until_done(REG_FRAMES, 4);
    stage_tile(6, 4, 4);
    release_staged(0, 0);
    wait_drained();
    ring_expect(REG_TILE_COUNT, 1, "TILE_COUNT after the last reset");
    if (core_resets != 4 || ring_resets != 7)
      fail($sformatf("%0d core resets and %0d ring resets, expected 4 and 7", core_resets, ring_resets));
  endtask

  // rst_n pulses of one to three ring periods at each ring cycle of an access
  task automatic test_reset_pulses();
    drz_ring_request request;
    drz_ring_record record;
    logic [31:0] value;
    logic [31:0] written;
    longint start;
    realtime fall;
    realtime request_time;
    int cases;
    int done_count;
    int lead;
    power_up();
    cases = 0;
    done_count = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int length = 1; length <= 3; length++)
        for (int offset = -2; offset <= (kind == 0 ? 13 : 9); offset++) begin
          written = 2 + (cases % 13);
          if (kind == 1)
            ring_write_until_done(REG_FRAMES, written);

          // Plan the packet's start and the pulse around it
          while (ring_queue.size() > 0 || ring_current != null || ring_edges + 8 - ring_last_ours < RING_SPACING)
            @(negedge clk_ring);
          start = ring_edges + 8;
          request = access_packet(kind == 0, REG_FRAMES, written, 8'h00);
          request.not_before = start;
          lead = int'(start - ring_edges) + offset - 1;
          fall = $realtime + ring_period / 2.0 + real'(lead) * ring_period + rng.uniform(0.0, ring_period);
          core_reset_at = fall;
          core_reset_ns = length * ring_period;
          core_reset_pending = 1;
          ring_transfer(request, record);
          if (request.start != start)
            fail($sformatf("packet started at edge %0d, planned %0d", request.start, start));
          while (!rst_n || core_reset_pending)
            @(negedge clk);
          wait_ring(8);

          // The register must agree with the reply
          ring_read(REG_FRAMES, value);
          if (record == null) begin
            fail("access met by rst_n was lost");
          end else begin
            request_time = record.request_time;
            if (kind == 0) begin
              if (!record.done && value !== FRAMES_RESET)
                fail($sformatf("write refused at offset %0d but FRAMES reads %0d", offset, value));
              if (record.done && core_reset_fall > request_time && value !== FRAMES_RESET)
                fail($sformatf("write done before rst_n at offset %0d but FRAMES reads %0d", offset, value));
              if (record.done && core_reset_fall < request_time && value !== written)
                fail($sformatf("write done after rst_n at offset %0d but FRAMES reads %0d", offset, value));
            end else if (value !== FRAMES_RESET) begin
              fail($sformatf("FRAMES reads %0d after rst_n", value));
            end
            done_count += record.done;
          end
          cases++;
        end
    $display("reset_pulses: %0d accesses met by rst_n pulses, %0d reported done", cases, done_count);

    // The core still stacks afterwards
    wait_drained();
    configure(6, 4, 2);
    stage_tile(6, 4, 2);
    release_staged(0, 0);
    wait_drained();
  endtask

  // Watchdog and test selection
  initial begin
    real limit_us;
    error_count = 0;
    finished = 0;
    core_edges = 0;
    ring_edges = 0;
    release_edge = 0;
    drive_valid = 0;
    drive_data = '0;
    drive_user = 0;
    drive_last = 0;
    ready_seen = 1'b0;
    gap_used = 0;
    junk_idle = 0;
    core_reset_pending = 0;
    core_reset_at = 0.0;
    core_reset_ns = 60.0;
    core_reset_fall = 0.0;
    core_reset_edges = 0;
    core_resets = 0;
    ring_current = null;
    ring_byte = 0;
    ring_drive_valid = 0;
    ring_drive_data = '0;
    ring_last_ours = -1000;
    ring_reset_pending = 0;
    ring_reset_edge = 0;
    ring_reset_length = 3;
    ring_reset_count = 0;
    ring_resets = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng = new(seed);
    noise = new(seed + 1000);
    model = new();
    ring = new(model, 40.0);

    // Both resets from time 0
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    model.reset_assert(0.0);
    ring.reset_assert();

    limit_us = test_name == "workload" ? 400.0 : 300.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "forwarding": test_forwarding();
      "edges":      test_edges();
      "framing":    test_framing();
      "ring":       test_ring();
      "resets":     test_resets();
      "reset_pulses": test_reset_pulses();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(40);
    collect_errors();
    finish_bench();
  end

endmodule
