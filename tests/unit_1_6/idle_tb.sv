// Wait for idle, run length and closing clear of the derivative's memory
// self-test, at the top with four partitions and the kit's 1024 x 32 models
`timescale 1ns/1ps

module idle_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam int QUADS = 1024;
  localparam logic [31:0] ID_VALUE = 32'h445A_0106;

  // The last drain op is taken by the command register on edge C, its beat
  // leaves the east pins on C+18 and m_axis_tvalid falls on C+19, so a
  // waiting run begins on C+20. From that edge B the partitions make 20,480
  // test accesses from B+4, report done on B+20,485, the top's output stage
  // takes it on B+20,486, the closing clear issues 1,024 ops from B+20,488
  // and done rises on B+21,512.
  localparam int FLIGHT = 19;
  localparam int RUN_OPS = 20480;
  localparam int BAND_DONE = RUN_OPS + 5;
  localparam int CLEAR_FIRST = RUN_OPS + 8;
  localparam int RUN_EDGES = RUN_OPS + 8 + QUADS;

  localparam logic [6:0] ADDRESS_ID = 7'd0;
  localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
  localparam logic [6:0] ADDRESS_FRAME_SIZE = 7'd2;
  localparam logic [6:0] ADDRESS_FRAMES = 7'd3;
  localparam logic [6:0] ADDRESS_MBIST_CONTROL = 7'd8;
  localparam logic [6:0] ADDRESS_MBIST_STATUS = 7'd9;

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

  // Checks, grouped by case
  string case_name = "reset";
  int    case_misses = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      case_misses++;
      if (case_misses <= 10) begin
        $display("MISS  %s: %s", case_name, what);
      end
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_misses = 0;
  endtask

  task automatic end_case();
    if (case_misses == 0) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s (%0d misses)", case_name, case_misses);
    end
  endtask

  // Edge counters, read at falling edges where they are stable
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Probes, sampled at each falling edge for what the rising edge before it
  // loaded
  int   last_issue_edge = -1;
  int   take_edge = -1;
  int   begin_edge = -1;
  int   enable_rise_edge = -1;
  int   enable_fall_edge = -1;
  int   first_access_edge = -1;
  int   last_access_edge = -1;
  int   access_count = 0;
  int   band_done_edge = -1;
  int   output_done_edge = -1;
  int   clear_first_edge = -1;
  int   clear_last_edge = -1;
  int   clear_issues = 0;
  int   done_edge = -1;
  int   ready_edge = -1;
  int   run_tvalid_misses = 0;
  int   run_ready_misses = 0;
  bit   begun = 1'b0;
  bit   busy_before = 1'b0;
  bit   enable_before = 1'b0;
  bit   band_done_before = 1'b0;
  bit   output_done_before = 1'b0;
  bit   done_before = 1'b0;
  logic macro_enable;
  logic macro_access;

  assign macro_enable = dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN;
  assign macro_access = dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_MEN
                        | dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_MEN;

  task automatic clear_probes();
    take_edge = -1;
    begin_edge = -1;
    enable_rise_edge = -1;
    enable_fall_edge = -1;
    first_access_edge = -1;
    last_access_edge = -1;
    access_count = 0;
    band_done_edge = -1;
    output_done_edge = -1;
    clear_first_edge = -1;
    clear_last_edge = -1;
    clear_issues = 0;
    done_edge = -1;
    ready_edge = -1;
    run_tvalid_misses = 0;
    run_ready_misses = 0;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.command_drain_valid && !begun) begin
        last_issue_edge = cycle;
      end
      if (dut.u_regs.mbist_busy && !busy_before) begin
        take_edge = cycle;
      end
      if ((|dut.band_mbist_start) && !begun && take_edge >= 0) begin
        begin_edge = cycle;
        begun = 1'b1;
      end
      if (macro_enable && !enable_before) begin
        enable_rise_edge = cycle;
      end
      if (!macro_enable && enable_before) begin
        enable_fall_edge = cycle;
      end
      // The macro takes an access on the edge after its pins are loaded
      if (macro_access) begin
        if (first_access_edge < 0) begin
          first_access_edge = cycle + 1;
        end
        last_access_edge = cycle + 1;
        access_count++;
      end
      if ((&dut.band_mbist_done) && !band_done_before && begun) begin
        band_done_edge = cycle;
      end
      if ((&dut.mbist_done) && !output_done_before && begun) begin
        output_done_edge = cycle;
      end
      if (begun && dut.u_sequencer.command_drain_valid) begin
        if (clear_first_edge < 0) begin
          clear_first_edge = cycle;
        end
        clear_last_edge = cycle;
        clear_issues++;
      end
      if (begun && m_axis_tvalid) begin
        run_tvalid_misses++;
      end
      if (dut.u_regs.mbist_busy && s_axis_tready) begin
        run_ready_misses++;
      end
      if (dut.u_regs.mbist_done && !done_before && begun) begin
        done_edge = cycle;
        begun = 1'b0;
      end
      if (done_edge >= 0 && ready_edge < 0 && s_axis_tready) begin
        ready_edge = cycle;
      end
      busy_before = dut.u_regs.mbist_busy;
      enable_before = macro_enable;
      band_done_before = &dut.band_mbist_done;
      output_done_before = &dut.mbist_done;
      done_before = dut.u_regs.mbist_done;
    end
  end

  // Output monitor
  int           beat_count = 0;
  int           last_beat_edge = -1;
  logic [255:0] beats_data [QUADS];
  logic [15:0]  beats_user [QUADS];

  always @(negedge clk) begin
    if (m_axis_tvalid) begin
      last_beat_edge = cycle;
      if (beat_count < QUADS) begin
        beats_data[beat_count] = m_axis_tdata;
        beats_user[beat_count] = m_axis_tuser;
      end
      beat_count++;
    end
  end

  // Ring master
  logic [7:0] ring_out_bytes [$];

  always @(negedge clk_ring) begin
    if (ring_out_valid) begin
      ring_out_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_packet(input logic [7:0] packet [7], output logic [7:0] reply [7]);
    ring_out_bytes.delete();
    for (int n = 0; n < 7; n++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[n];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (8) @(negedge clk_ring);
    for (int n = 0; n < 7; n++) begin
      reply[n] = ring_out_bytes.size() == 7 ? ring_out_bytes[n] : 8'hxx;
    end
    repeat (10) @(negedge clk_ring);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] packet [7];
    logic [7:0] reply [7];
    packet = '{8'h3A, {1'b1, address}, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    ring_packet(packet, reply);
    check(reply[6] == 8'h01, $sformatf("ring write of %h to %0d: status %h, expected 01", value, address, reply[6]));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] packet [7];
    logic [7:0] reply [7];
    packet = '{8'h3A, {1'b0, address}, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'h00};
    ring_packet(packet, reply);
    check(reply[6] == 8'h01, $sformatf("ring read of %0d: status %h, expected 01", address, reply[6]));
    value = {reply[5], reply[4], reply[3], reply[2]};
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

  function automatic logic [11:0] pixel_value(input int band, input int column, input int row, input int seed);
    return 12'(seed + 50 * band + 7 * row + column);
  endfunction

  // One frame a tile: X0 = Y0 = 0, a step of two output cells per pixel,
  // fw = 63, so pixel (c, r) lands on cell (2c, 2r) alone
  localparam int WIDTH = 6;
  localparam int HEIGHT = 4;

  task automatic send_header();
    send_beat(all_lanes(16'h0000), 1'b1, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h4000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h0000), 1'b0, 1'b0);
    send_beat(all_lanes(16'h4000), 1'b0, 1'b0);
    send_beat({16'd63, 16'd63, 16'd63, 1'b1, 15'd63}, 1'b0, 1'b0);
  endtask

  task automatic send_pixel(input int column, input int row, input int seed);
    logic [63:0] data;
    for (int band = 0; band < 4; band++) begin
      data[16*band +: 16] = {4'd0, pixel_value(band, column, row, seed)};
    end
    send_beat(data, 1'b0, (column == WIDTH - 1) && (row == HEIGHT - 1));
  endtask

  // Every beat of the last tile against its pixels, all other cells empty
  task automatic check_tile(input int seed);
    int beat_misses;
    beat_misses = 0;
    for (int k = 0; k < QUADS; k++) begin
      for (int band = 0; band < 4; band++) begin
        logic [63:0] expected_quad;
        logic [3:0]  expected_holes;
        expected_quad = '0;
        expected_holes = 4'b1111;
        if (k % 32 < WIDTH && k / 32 < HEIGHT) begin
          expected_quad[15:0] = 16'(16 * pixel_value(band, k % 32, k / 32, seed));
          expected_holes[0] = 1'b0;
        end
        if (beats_data[k][64*band +: 64] != expected_quad || beats_user[k][4*band +: 4] != expected_holes) begin
          beat_misses++;
        end
      end
    end
    check(beat_misses == 0, $sformatf("%0d of the tile's quads differ from its pixels", beat_misses));
  endtask

  // A tile whose last pixel waits until CONTROL has been written 0, so that
  // no later tile is taken. Returns the edge that accepts the last pixel.
  task automatic tile_then_stop(input int seed, output int last_pixel_edge);
    beat_count = 0;
    send_header();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        if (row == HEIGHT - 1 && column == WIDTH - 1) begin
          idle_stream();
          ring_write(ADDRESS_CONTROL, 32'd0);
        end
        send_pixel(column, row, seed);
      end
    end
    last_pixel_edge = accept_edge;
    idle_stream();
  endtask

  // The register file takes a start on the edge given, as if a ring write
  // of 1 to MBIST_CONTROL had reached it there
  task automatic start_on_edge(input int edge_number);
    while (cycle < edge_number - 1) @(negedge clk);
    force dut.u_regs.mbist_start_write = 1'b1;
    @(negedge clk);
    release dut.u_regs.mbist_start_write;
  endtask

  task automatic wait_done();
    int timeout;
    timeout = cycle + RUN_EDGES + 4000;
    while (done_edge < 0 && cycle < timeout) @(negedge clk);
    check(done_edge >= 0, "no done");
    repeat (4) @(negedge clk);
  endtask

  // Edges of a run against its begin
  task automatic check_run(input int expected_begin);
    check(begin_edge == expected_begin, $sformatf("run began on edge %0d, expected %0d", begin_edge, expected_begin));
    check(enable_rise_edge == begin_edge + 2, $sformatf("test enable rose on B+%0d, expected B+2",
      enable_rise_edge - begin_edge));
    check(first_access_edge == begin_edge + 4 && last_access_edge == begin_edge + 3 + RUN_OPS
          && access_count == RUN_OPS, $sformatf("%0d test accesses from B+%0d to B+%0d, expected %0d from B+4",
      access_count, first_access_edge - begin_edge, last_access_edge - begin_edge, RUN_OPS));
    check(enable_fall_edge == begin_edge + RUN_OPS + 4, $sformatf("test enable fell on B+%0d, expected B+%0d",
      enable_fall_edge - begin_edge, RUN_OPS + 4));
    check(band_done_edge == begin_edge + BAND_DONE, $sformatf("partitions done on B+%0d, expected B+%0d",
      band_done_edge - begin_edge, BAND_DONE));
    check(output_done_edge == begin_edge + BAND_DONE + 1, $sformatf("output stage took done on B+%0d, expected B+%0d",
      output_done_edge - begin_edge, BAND_DONE + 1));
    check(clear_issues == QUADS && clear_first_edge == begin_edge + CLEAR_FIRST
          && clear_last_edge == begin_edge + CLEAR_FIRST + QUADS - 1,
      $sformatf("closing clear of %0d issues from B+%0d to B+%0d, expected %0d from B+%0d", clear_issues,
        clear_first_edge - begin_edge, clear_last_edge - begin_edge, QUADS, CLEAR_FIRST));
    check(done_edge == begin_edge + RUN_EDGES, $sformatf("done on B+%0d, expected B+%0d", done_edge - begin_edge,
      RUN_EDGES));
    check(run_tvalid_misses == 0, $sformatf("m_axis_tvalid high on %0d edges of the run", run_tvalid_misses));
    check(run_ready_misses == 0, $sformatf("s_axis_tready high on %0d edges while busy", run_ready_misses));
  endtask

  task automatic check_status(input logic [31:0] expected);
    logic [31:0] value;
    ring_read(ADDRESS_MBIST_STATUS, value);
    check(value == expected, $sformatf("MBIST_STATUS %h, expected %h", value, expected));
  endtask

  task automatic print_run();
    $display("run: %0d edges from the edge B on which it begins to the edge on which done rises", done_edge - begin_edge);
    $display("run: test enable B+%0d, accesses B+%0d to B+%0d, enable low B+%0d, partitions done B+%0d",
      enable_rise_edge - begin_edge, first_access_edge - begin_edge, last_access_edge - begin_edge,
      enable_fall_edge - begin_edge, band_done_edge - begin_edge);
    $display("run: output stage B+%0d, closing clear B+%0d to B+%0d (%0d issues), done B+%0d",
      output_done_edge - begin_edge, clear_first_edge - begin_edge, clear_last_edge - begin_edge, clear_issues,
      done_edge - begin_edge);
  endtask

  // Offsets of the start from the drain's last issue: during the drain, on
  // its edge, on every edge of the flight, and after it
  int offsets [] = '{-600, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 45};

  // One case of the sweep: a tile, its drain, and a start taken on the edge
  // at the given offset from the drain's last issue
  task automatic start_after_issue(input int offset, input int seed);
    int last_pixel_edge;
    int last_issue;
    int expected_begin;
    begin_case($sformatf("start %0d edges after the drain's last issue", offset));
    tile_then_stop(seed, last_pixel_edge);
    last_issue = last_pixel_edge + QUADS;
    clear_probes();
    start_on_edge(last_issue + offset);
    expected_begin = last_issue + offset + 1 > last_issue + FLIGHT + 1 ? last_issue + offset + 1
                                                                       : last_issue + FLIGHT + 1;
    wait_done();
    check(last_issue_edge == last_issue, $sformatf("drain's last issue on E+%0d, expected E+%0d",
      last_issue_edge - last_pixel_edge, QUADS));
    check(take_edge == last_issue + offset, $sformatf("start taken %0d edges after the last issue, expected %0d", take_edge - last_issue,
      offset));
    check(beat_count == QUADS && last_beat_edge == last_issue + FLIGHT - 1,
      $sformatf("%0d beats, the last on C+%0d, expected %0d and C+%0d", beat_count, last_beat_edge - last_issue,
        QUADS, FLIGHT - 1));
    check_tile(seed);
    check_run(expected_begin);
    check_status(32'h0000_0002);
    ring_write(ADDRESS_CONTROL, 32'd1);
    end_case();
  endtask

  initial begin
    logic [31:0] value;
    int          last_pixel_edge;
    int          seed;

    // Both resets, then the clear sweep
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!s_axis_tready && cycle < 3000) @(negedge clk);

    begin_case("ID and the tile size");
    ring_read(ADDRESS_ID, value);
    check(value == ID_VALUE, $sformatf("ID %h, expected %h", value, ID_VALUE));
    ring_write(ADDRESS_FRAME_SIZE, {16'd0, 8'(HEIGHT), 8'(WIDTH)});
    ring_write(ADDRESS_FRAMES, 32'd1);
    end_case();

    // A start while CONTROL[0] is 1 is refused
    begin_case("start refused while CONTROL[0] is 1");
    ring_write(ADDRESS_MBIST_CONTROL, 32'd1);
    repeat (20) @(negedge clk);
    check(!dut.u_regs.mbist_busy, "busy after a refused start");
    check_status(32'h0000_0008);
    ring_write(ADDRESS_MBIST_STATUS, 32'h0000_0008);
    check_status(32'h0000_0000);
    end_case();

    // The run started over the ring: a second start in mid-run is refused
    // and a write of 1 to CONTROL[0] takes effect on the edge after done
    begin_case("ring start, refusal in mid-run, CONTROL written during the run");
    ring_write(ADDRESS_CONTROL, 32'd0);
    repeat (40) @(negedge clk);
    clear_probes();
    ring_write(ADDRESS_MBIST_CONTROL, 32'd1);
    check_status(32'h0000_0001);
    repeat (5000) @(negedge clk);
    ring_write(ADDRESS_MBIST_CONTROL, 32'd1);
    check_status(32'h0000_0009);
    ring_write(ADDRESS_CONTROL, 32'd1);
    wait_done();
    check_run(take_edge + 1);
    print_run();
    check(ready_edge == done_edge + 1, $sformatf("s_axis_tready rose %0d edges after done, expected 1",
      ready_edge - done_edge));
    check_status(32'h0000_000A);
    ring_write(ADDRESS_MBIST_STATUS, 32'h0000_0008);
    check_status(32'h0000_0002);
    end_case();

    // Starts on every edge of the drain's flight and around it. Each tile
    // after a run also shows that the closing clear emptied every cell.
    seed = 100;
    foreach (offsets[n]) begin
      start_after_issue(offsets[n], seed);
      seed += 37;
    end

    begin_case("tile after the last run");
    beat_count = 0;
    send_header();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        send_pixel(column, row, seed);
      end
    end
    last_pixel_edge = accept_edge;
    idle_stream();
    while (cycle < last_pixel_edge + QUADS + 40) @(negedge clk);
    check(beat_count == QUADS, $sformatf("%0d beats, expected %0d", beat_count, QUADS));
    check_tile(seed);
    end_case();

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
