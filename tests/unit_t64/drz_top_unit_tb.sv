// Directed test of the 64-row derivative's top around four partitions
`timescale 1ns/1ps

module drz_top_unit_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam int QUADS = 1024;
  localparam logic [31:0] ID_VALUE = 32'h445A_0104;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_2222;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [35:0]  scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 4.0);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS  %s", what);
    end
  endtask

  // Edge counters, read at falling edges where they are stable
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Output monitor: beats seen after each rising edge
  int          beat_count = 0;
  int          first_beat_edge = -1;
  int          last_beat_edge = -1;
  logic [255:0] beats_data [QUADS];
  logic [15:0]  beats_user [QUADS];
  bit           record_beats = 1'b0;

  always @(negedge clk) begin
    if (m_axis_tvalid) begin
      if (beat_count == 0) begin
        first_beat_edge = cycle;
      end
      last_beat_edge = cycle;
      if (record_beats && beat_count < QUADS) begin
        beats_data[beat_count] = m_axis_tdata;
        beats_user[beat_count] = m_axis_tuser;
      end
      beat_count++;
    end
  end

  // Ring monitor
  int         ring_out_count = 0;
  logic [7:0] ring_out_bytes [$];
  int         ring_out_edges [$];
  int         ring_zero_misses = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid) begin
      ring_out_bytes.push_back(ring_out_data);
      ring_out_edges.push_back(ring_cycle);
    end else if (ring_out_data != 8'd0) begin
      ring_zero_misses++;
    end
  end

  // Ring master: one packet, then the bytes that came back
  task automatic ring_packet(input logic [7:0] packet [7], output logic [7:0] reply [7], output int latency_misses);
    int sample_edges [7];
    ring_out_bytes.delete();
    ring_out_edges.delete();
    for (int n = 0; n < 7; n++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[n];
      sample_edges[n] = ring_cycle + 1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (8) @(negedge clk_ring);
    latency_misses = 0;
    for (int n = 0; n < 7; n++) begin
      reply[n] = 8'hxx;
    end
    if (ring_out_bytes.size() != 7) begin
      latency_misses = 7;
    end else begin
      for (int n = 0; n < 7; n++) begin
        reply[n] = ring_out_bytes[n];
        if (ring_out_edges[n] != sample_edges[n] + 6) begin
          latency_misses++;
        end
      end
    end
    repeat (10) @(negedge clk_ring);
  endtask

  // Two writes with one idle cycle between them, far closer than the spacing
  task automatic ring_close_writes(input logic [6:0] address, input logic [31:0] first, input logic [31:0] second, output logic [7:0] first_status, output logic [7:0] second_status);
    logic [7:0] packet [14];
    packet = '{8'h3A, {1'b1, address}, first[7:0], first[15:8], first[23:16], first[31:24], 8'h00,
               8'h3A, {1'b1, address}, second[7:0], second[15:8], second[23:16], second[31:24], 8'h00};
    ring_out_bytes.delete();
    for (int n = 0; n < 14; n++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[n];
      if (n == 7) begin
        ring_in_valid = 1'b0;
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
      end
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (20) @(negedge clk_ring);
    first_status = (ring_out_bytes.size() == 14) ? ring_out_bytes[6] : 8'hxx;
    second_status = (ring_out_bytes.size() == 14) ? ring_out_bytes[13] : 8'hxx;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value, output logic [7:0] status);
    logic [7:0] packet [7];
    logic [7:0] reply [7];
    int misses;
    packet = '{8'h3A, {1'b1, address}, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    ring_packet(packet, reply, misses);
    check(misses == 0, $sformatf("ring write %0d: bytes leave 6 ring cycles after they arrive", address));
    status = reply[6];
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [7:0] packet [7];
    logic [7:0] reply [7];
    int misses;
    packet = '{8'h3A, {1'b0, address}, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'h00};
    ring_packet(packet, reply, misses);
    check(misses == 0, $sformatf("ring read %0d: bytes leave 6 ring cycles after they arrive", address));
    value = {reply[5], reply[4], reply[3], reply[2]};
    status = reply[6];
  endtask

  // Stream source
  int accept_edge = 0;

  task automatic send_beat(input logic [63:0] data, input bit user, input bit last);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      s_axis_tdata = data;
      s_axis_tuser = user;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      taken = s_axis_tready;
      accept_edge = cycle + 1;
      @(posedge clk);
    end
  endtask

  task automatic idle_stream();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [63:0] all_lanes(input logic [15:0] word);
    return {word, word, word, word};
  endfunction

  function automatic logic [11:0] pixel_value(input int band, input int frame, input int column, input int row, input int seed);
    return 12'(seed + 50 * band + 7 * row + column + 3 * frame);
  endfunction

  // Header: X0 = Y0 = 0, a step of two output cells per pixel, fw = 63
  task automatic send_header(input bit tile_start);
    send_beat(all_lanes(16'h0000), 1'b1, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h4000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h4000), 1'b0, 1'b0);
    send_beat({16'd63, 16'd63, 16'd63, tile_start, 15'd63}, 1'b0, 1'b0);
  endtask

  task automatic send_frame(input int frame, input int width, input int height, input int seed, input bit tile_start);
    logic [63:0] data;
    send_header(tile_start);
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        for (int band = 0; band < 4; band++) begin
          data[16*band +: 16] = {4'd0, pixel_value(band, frame, column, row, seed)};
        end
        send_beat(data, 1'b0, (column == width - 1) && (row == height - 1));
      end
    end
  endtask

  // Expected beat k of a tile whose drops land on cells (2c, 2r). Rows 64
  // and up are outside the tile.
  task automatic check_tile(input int width, input int height, input int frames, input int seed, input string name);
    int beat_misses;
    beat_misses = 0;
    for (int k = 0; k < QUADS; k++) begin
      int i;
      int j;
      i = k % 32;
      j = k / 32;
      for (int band = 0; band < 4; band++) begin
        logic [63:0] quad;
        logic [3:0]  holes;
        logic [63:0] expected_quad;
        logic [3:0]  expected_holes;
        quad = beats_data[k][64*band +: 64];
        holes = beats_user[k][4*band +: 4];
        expected_quad = '0;
        expected_holes = 4'b1111;
        if (i < width && j < height) begin
          int sum;
          sum = 0;
          for (int frame = 0; frame < frames; frame++) begin
            sum += 63 * pixel_value(band, frame, i, j, seed);
          end
          expected_quad[15:0] = 16'((16 * sum) / (63 * frames));
          expected_holes[0] = 1'b0;
        end
        if (quad != expected_quad || holes != expected_holes) begin
          if (beat_misses < 4) begin
            $display("      %s beat %0d band %0d: %h %b, expected %h %b", name, k, band, quad, holes, expected_quad, expected_holes);
          end
          beat_misses++;
        end
      end
    end
    check(beat_misses == 0, $sformatf("%s: every output beat holds the expected quads and hole flags", name));
  endtask

  // Ready watch after an edge: cycles low, then the edge at which it rose
  task automatic measure_ready_low(input int edge_number, output int low_cycles);
    low_cycles = 0;
    while (cycle < edge_number) @(negedge clk);
    while (!s_axis_tready && low_cycles < 2000) begin
      low_cycles++;
      @(negedge clk);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  packet [7];
    logic [7:0]  reply [7];
    int          misses;
    int          release_edge;
    int          ready_edge;
    int          last_edge;
    int          low_cycles;
    int          width;
    int          height;
    int          frames;

    // Both resets, then the clear sweep
    // The resets start high, so that a two-state simulator sees them fall.
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    while (!s_axis_tready && cycle < release_edge + 2000) @(negedge clk);
    ready_edge = cycle;
    $display("      ready rose %0d cycles after rst_n was released", ready_edge - release_edge);
    check(ready_edge - release_edge >= 1024 && ready_edge - release_edge <= 1042, "ready high 1024 to 1042 cycles after rst_n");
    check(beat_count == 0, "no output beat during the clear sweep");

    // A packet for another node passes unchanged
    packet = '{8'h11, 8'h82, 8'h01, 8'h02, 8'h03, 8'h04, 8'h5A};
    ring_packet(packet, reply, misses);
    check(misses == 0, "foreign packet: every byte leaves 6 ring cycles after it arrived");
    check(reply == packet, "foreign packet passes unchanged");

    // Reset values of ID and FRAME_SIZE
    ring_read(7'd0, value, status);
    check(status == 8'h01 && value == ID_VALUE, $sformatf("read ID after reset: %h status %h", value, status));
    ring_read(7'd2, value, status);
    check(status == 8'h01 && value == FRAME_SIZE_RESET, $sformatf("read FRAME_SIZE after reset: %h status %h", value, status));

    // Ring write and read of FRAME_SIZE and FRAMES. The patch is 34 rows
    // high, so its drops reach rows 64 and 66, which must be clipped.
    width = 5;
    height = 34;
    frames = 2;
    ring_write(7'd2, {16'h0000, 8'(height), 8'(width)}, status);
    check(status == 8'h01, $sformatf("write FRAME_SIZE: status %h, expected 01", status));
    ring_write(7'd3, 32'(frames), status);
    check(status == 8'h01, $sformatf("write FRAMES: status %h, expected 01", status));
    ring_read(7'd2, value, status);
    check(status == 8'h01, $sformatf("read FRAME_SIZE: status %h, expected 01", status));
    check(value == {16'h0000, 8'(height), 8'(width)}, $sformatf("read FRAME_SIZE: %h, expected %h", value, {16'h0000, 8'(height), 8'(width)}));
    ring_read(7'd0, value, status);
    check(status == 8'h01 && value == ID_VALUE, $sformatf("read ID: %h status %h", value, status));

    // One tile
    record_beats = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      send_frame(frame, width, height, 100, frame == 0);
    end
    last_edge = accept_edge;
    idle_stream();
    measure_ready_low(last_edge, low_cycles);
    check(low_cycles == QUADS, $sformatf("tile: ready low for %0d cycles after the last pixel, expected %0d", low_cycles, QUADS));
    repeat (40) @(negedge clk);
    $display("      tile: last pixel at edge %0d, beats %0d from edge %0d to %0d", last_edge, beat_count, first_beat_edge, last_beat_edge);
    check(beat_count == QUADS, $sformatf("tile: %0d output beats, expected %0d", beat_count, QUADS));
    check(first_beat_edge == last_edge + 19, $sformatf("tile: first beat at E+%0d, expected E+19", first_beat_edge - last_edge));
    check(last_beat_edge == last_edge + 18 + QUADS, $sformatf("tile: last beat at E+%0d, expected E+%0d", last_beat_edge - last_edge, 18 + QUADS));
    check_tile(width, height, frames, 100, "tile");

    ring_read(7'd5, value, status);
    check(status == 8'h01 && value == 32'd1, $sformatf("TILE_COUNT %0d status %h, expected 1 and 01", value, status));
    ring_read(7'd6, value, status);
    check(status == 8'h01 && value == 32'(frames), $sformatf("FRAME_COUNT %0d status %h, expected %0d and 01", value, status, frames));

    // Framing error: tuser in the middle of the first frame's pixels
    beat_count = 0;
    record_beats = 1'b0;
    send_header(1'b1);
    for (int n = 0; n < 5; n++) begin
      send_beat(all_lanes(16'd4000), 1'b0, 1'b0);
    end
    send_beat(all_lanes(16'd0), 1'b1, 1'b0);
    last_edge = accept_edge;
    idle_stream();
    measure_ready_low(last_edge, low_cycles);
    check(low_cycles == QUADS, $sformatf("abort: ready low for %0d cycles after the error, expected %0d", low_cycles, QUADS));
    repeat (40) @(negedge clk);
    check(beat_count == 0, $sformatf("abort: %0d output beats, expected none", beat_count));
    ring_read(7'd4, value, status);
    check(status == 8'h01 && value == 32'h1, $sformatf("STATUS after abort %h status %h, expected 1 and 01", value, status));
    ring_write(7'd4, 32'h1, status);
    ring_read(7'd4, value, status);
    check(status == 8'h01 && value == 32'h0, $sformatf("STATUS after clear %h status %h, expected 0 and 01", value, status));

    // The next tile starts from zero
    record_beats = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      send_frame(frame, width, height, 200, frame == 0);
    end
    last_edge = accept_edge;
    idle_stream();
    repeat (QUADS + 48) @(negedge clk);
    check(beat_count == QUADS && first_beat_edge == last_edge + 19, "tile after abort: 1024 beats from E+19");
    check_tile(width, height, frames, 200, "tile after abort");

    // A second access closer than 16 ring cycles is refused and has no effect
    begin
      logic [7:0] first_status;
      logic [7:0] second_status;
      ring_close_writes(7'd3, 32'd5, 32'd7, first_status, second_status);
      check(first_status == 8'h01 && second_status == 8'h02, $sformatf("close writes: status %h and %h, expected 01 and 02", first_status, second_status));
      ring_read(7'd3, value, status);
      check(status == 8'h01 && value == 32'd5, $sformatf("close writes: FRAMES %0d status %h, expected 5 and 01", value, status));
    end

    // An access while the core is in reset is refused, and the reset restores the register
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(7'd2, 32'h0000_0303, status);
    check(status == 8'h02, $sformatf("write during rst_n: status %h, expected 02", status));
    @(negedge clk);
    rst_n = 1'b1;
    repeat (QUADS + 88) @(negedge clk);
    ring_read(7'd2, value, status);
    check(status == 8'h01 && value == FRAME_SIZE_RESET, $sformatf("FRAME_SIZE after rst_n %h status %h, expected %h and 01", value, status, FRAME_SIZE_RESET));

    // A short core reset between the write's request and its reply
    fork
      ring_write(7'd2, 32'h0000_0505, status);
      begin
        repeat (8) @(negedge clk_ring);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(status == 8'h02, $sformatf("write cut by rst_n: status %h, expected 02", status));
    repeat (QUADS + 88) @(negedge clk);
    ring_read(7'd2, value, status);
    check(status == 8'h01 && value == FRAME_SIZE_RESET, $sformatf("FRAME_SIZE after a cut write %h status %h, expected %h and 01", value, status, FRAME_SIZE_RESET));

    check(ring_zero_misses == 0, "ring_out_data is 0 while ring_out_valid is low");

    $display("%0d checks, %0d missed", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
