// Sequencer bench: framing, drain timing, events and the reset of its outputs
`timescale 1ns/1ps

module drz_sequencer_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam int  WIDTH = 3;
  localparam int  HEIGHT = 2;
  localparam int  FRAMES = 2;
  localparam int  LOG_CYCLES = 16384;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       s_axis_tvalid = 1'b0;
  logic       s_axis_tlast = 1'b0;
  logic       s_axis_tuser = 1'b0;
  logic       tile_start_bit = 1'b0;
  logic       s_axis_tready;

  logic       command_pixel_valid;
  logic       command_first_column;
  logic       command_first_row;
  logic       command_header_valid;
  logic [2:0] command_header_index;
  logic       command_drain_valid;
  logic       command_drain_emit;
  logic [8:0] command_drain_address;
  logic       tile_in_progress;
  logic       framing_error_event;
  logic       frame_done_event;
  logic       tile_drained_event;

  drz_sequencer dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .tile_start_bit        (tile_start_bit),
    .s_axis_tready         (s_axis_tready),
    .config_enable         (1'b1),
    .config_width          (8'(WIDTH)),
    .config_height         (8'(HEIGHT)),
    .config_frames         (5'(FRAMES)),
    .command_pixel_valid   (command_pixel_valid),
    .command_first_column  (command_first_column),
    .command_first_row     (command_first_row),
    .command_header_valid  (command_header_valid),
    .command_header_index  (command_header_index),
    .command_drain_valid   (command_drain_valid),
    .command_drain_emit    (command_drain_emit),
    .command_drain_address (command_drain_address),
    .tile_in_progress      (tile_in_progress),
    .framing_error_event   (framing_error_event),
    .frame_done_event      (frame_done_event),
    .tile_drained_event    (tile_drained_event)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS  %s", what);
    end
  endtask

  // Edge count, read at falling edges where it is stable
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Output log, one entry per rising edge, sampled at the falling edge after it
  bit       log_ready [LOG_CYCLES];
  bit       log_pixel_valid [LOG_CYCLES];
  bit       log_header_valid [LOG_CYCLES];
  bit [2:0] log_header_index [LOG_CYCLES];
  bit       log_in_progress [LOG_CYCLES];
  bit       log_error [LOG_CYCLES];
  bit       log_frame_done [LOG_CYCLES];
  bit       log_drained [LOG_CYCLES];

  int logged = -1;

  always @(negedge clk) begin
    if (cycle < LOG_CYCLES) begin
      log_ready[cycle] = s_axis_tready;
      log_pixel_valid[cycle] = command_pixel_valid;
      log_header_valid[cycle] = command_header_valid;
      log_header_index[cycle] = command_header_index;
      log_in_progress[cycle] = tile_in_progress;
      log_error[cycle] = framing_error_event;
      log_frame_done[cycle] = frame_done_event;
      log_drained[cycle] = tile_drained_event;
      logged = cycle;
    end
  end

  function automatic int count_high(ref bit trace [LOG_CYCLES], input int first, input int last);
    count_high = 0;
    for (int c = first; c <= last; c++) begin
      count_high += trace[c];
    end
  endfunction

  function automatic bit all_equal(ref bit trace [LOG_CYCLES], input int first, input int last, input bit value);
    all_equal = 1'b1;
    for (int c = first; c <= last; c++) begin
      if (trace[c] != value) begin
        all_equal = 1'b0;
      end
    end
  endfunction

  // Stream source
  // A beat is offered at a falling edge and taken on the next rising edge
  // with ready high. Bit 15 of a word other than fw is data, so it is random.
  task automatic send_beat(input bit user, input bit last, input bit start, output int accept_edge);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    tile_start_bit = start;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    accept_edge = cycle + 1;
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    tile_start_bit = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_header(input bit start, output int edges [7]);
    for (int n = 0; n < 7; n++) begin
      send_beat(n == 0, 1'b0, (n == 6) ? start : 1'($urandom), edges[n]);
    end
  endtask

  task automatic send_pixels(input int count, input int break_at, input bit break_user, output int edges [$]);
    int accept_edge;
    edges.delete();
    for (int p = 0; p < count; p++) begin
      if (p == break_at) begin
        send_beat(break_user, !break_user, 1'($urandom), accept_edge);
      end else begin
        send_beat(1'b0, p == WIDTH * HEIGHT - 1, 1'($urandom), accept_edge);
      end
      edges.push_back(accept_edge);
    end
  endtask

  // Header words reach the bands in beat order, one per accepted beat
  task automatic check_header(input int edges [7], input string what);
    wait (logged >= edges[6]);
    for (int n = 0; n < 7; n++) begin
      check(log_header_valid[edges[n]] && log_header_index[edges[n]] == 3'(n) && !log_pixel_valid[edges[n]],
            $sformatf("%s: header beat %0d gives header word %0d", what, n, n));
    end
  endtask

  task automatic check_pixels(input int edges [$], input string what);
    wait (logged >= edges[$]);
    foreach (edges[p]) begin
      check(log_pixel_valid[edges[p]] && !log_header_valid[edges[p]],
            $sformatf("%s: pixel beat %0d gives one pixel", what, p));
    end
  endtask

  // Ready falls on the edge that took the last or breaking beat and rises
  // 512 cycles later
  task automatic check_ready_gap(input int fall_edge, input string what);
    check(all_equal(log_ready, fall_edge, fall_edge + 511, 1'b0),
          $sformatf("%s: ready low from edge %0d for 512 cycles", what, fall_edge));
    check(log_ready[fall_edge + 512], $sformatf("%s: ready high again 512 cycles after it fell", what));
  endtask

  // The top's reset synchronizer releases the sequencer two edges after
  // rst_n rises, so the limits of 512 and 530 cycles become 510 and 528 here.
  task automatic check_reset_sweep(input int release_edge, input string what);
    int rise;
    rise = -1;
    for (int c = release_edge; c <= release_edge + 528; c++) begin
      if (rise < 0 && log_ready[c]) begin
        rise = c;
      end
    end
    check(all_equal(log_ready, release_edge, release_edge + 509, 1'b0),
          $sformatf("%s: ready low for 510 cycles after the release", what));
    check(rise >= 0, $sformatf("%s: ready high within 528 cycles of the release", what));
    if (rise < 0) begin
      rise = release_edge + 529;
    end
    check(count_high(log_error, release_edge, rise) == 0
          && count_high(log_drained, release_edge, rise) == 0
          && count_high(log_frame_done, release_edge, rise) == 0,
          $sformatf("%s: no event during the clear sweep", what));
  endtask

  // Every output that the reset clears reads 0 while rst_n is low
  task automatic check_reset_outputs(input string what);
    check(!s_axis_tready, $sformatf("%s: s_axis_tready low in reset", what));
    check(!tile_in_progress, $sformatf("%s: tile_in_progress low in reset", what));
    check(!command_pixel_valid && !command_header_valid && !command_drain_valid,
          $sformatf("%s: no command valid in reset", what));
    check(!framing_error_event, $sformatf("%s: framing_error_event low in reset", what));
    check(!frame_done_event, $sformatf("%s: frame_done_event low in reset", what));
    check(!tile_drained_event, $sformatf("%s: tile_drained_event low in reset", what));
  endtask

  // Reset asserted just after a falling edge and held for the least length
  // of four cycles
  task automatic apply_reset(output int release_edge, input string what);
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_outputs($sformatf("%s, at assertion", what));
    repeat (4) @(negedge clk);
    check_reset_outputs($sformatf("%s, after four edges", what));
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  // Tile whose framing is broken by one beat
  typedef enum {
    BREAK_START_BIT,
    BREAK_EARLY_LAST,
    BREAK_PIXEL_USER,
    BREAK_MISSING_USER
  } break_t;

  task automatic broken_tile(input break_t kind, output int break_edge, output int first_edge);
    int header_edges [7];
    int pixel_edges [$];
    int accept_edge;

    send_header(1'b1, header_edges);
    first_edge = header_edges[6];
    send_pixels(WIDTH * HEIGHT, -1, 1'b0, pixel_edges);
    case (kind)
      BREAK_START_BIT: begin
        for (int n = 0; n < 7; n++) begin
          send_beat(n == 0, 1'b0, (n == 6) ? 1'b1 : 1'($urandom), accept_edge);
          if (n == 6) begin
            break_edge = accept_edge;
          end
        end
      end
      BREAK_EARLY_LAST: begin
        send_header(1'b0, header_edges);
        send_pixels(2, 1, 1'b0, pixel_edges);
        break_edge = pixel_edges[1];
      end
      BREAK_PIXEL_USER: begin
        send_header(1'b0, header_edges);
        send_pixels(3, 2, 1'b1, pixel_edges);
        break_edge = pixel_edges[2];
      end
      BREAK_MISSING_USER: begin
        send_beat(1'b0, 1'b0, 1'($urandom), break_edge);
      end
    endcase
  endtask

  // Tile of clean frames, sent back to back and checked after its drain
  task automatic clean_tile(input string what, output int start_edge, output int first_edge, output int last_edge);
    int header_edges [FRAMES][7];
    int pixel_edges [FRAMES][$];

    for (int frame = 0; frame < FRAMES; frame++) begin
      send_header(frame == 0, header_edges[frame]);
      send_pixels(WIDTH * HEIGHT, -1, 1'b0, pixel_edges[frame]);
    end
    idle(540);

    for (int frame = 0; frame < FRAMES; frame++) begin
      check_header(header_edges[frame], $sformatf("%s, frame %0d", what, frame));
      check_pixels(pixel_edges[frame], $sformatf("%s, frame %0d", what, frame));
    end
    start_edge = header_edges[0][0];
    first_edge = header_edges[0][6];
    last_edge = pixel_edges[FRAMES - 1][$];
  endtask

  initial begin
    int release_edge;
    int header_edges [7];
    int pixel_edges [$];
    int start_edge;
    int first_edge;
    int last_edge;
    int break_edge;
    int accept_edge;
    string name;

    // Reset and clear sweep
    repeat (4) @(negedge clk);
    check_reset_outputs("power-up reset");
    rst_n = 1'b1;
    release_edge = cycle + 1;
    idle(540);
    check_reset_sweep(release_edge, "power-up reset");

    // Step search drops beats without a frame start, flags nothing and
    // starts no tile from a header without the tile-start bit
    first_edge = cycle + 1;
    send_beat(1'b0, 1'b0, 1'b0, accept_edge);
    send_beat(1'b0, 1'b1, 1'b1, accept_edge);
    send_beat(1'b0, 1'b0, 1'b1, accept_edge);
    send_header(1'b0, header_edges);
    send_pixels(WIDTH * HEIGHT, -1, 1'b0, pixel_edges);
    send_beat(1'b0, 1'b1, 1'b0, accept_edge);
    idle(8);
    check(count_high(log_error, first_edge, cycle) == 0, "step search: no framing error");
    check(count_high(log_in_progress, first_edge, cycle) == 0, "step search: no tile");
    check(count_high(log_pixel_valid, first_edge, cycle) == 0, "step search: no pixel taken");
    check(count_high(log_frame_done, first_edge, cycle) == 0, "step search: no frame counted");

    // Clean tile, then its drain
    clean_tile("tile", start_edge, first_edge, last_edge);
    check(all_equal(log_in_progress, first_edge + 4, last_edge - 1, 1'b1), "tile: in progress from its start beat");
    check(all_equal(log_in_progress, last_edge + 4, last_edge + 500, 1'b0), "tile: not in progress after its last pixel beat");
    check(count_high(log_error, first_edge, cycle) == 0, "tile: no framing error");
    check(count_high(log_frame_done, first_edge, cycle) == FRAMES, "tile: each frame counted once");
    check(count_high(log_drained, first_edge, cycle) == 1, "tile: drained once");
    check_ready_gap(last_edge, "tile");

    // Each kind of break aborts the tile with one framing error event in the
    // cycle after the breaking beat's edge. The source then keeps sending
    // plain beats, which must not start a tile.
    for (int kind = BREAK_START_BIT; kind <= BREAK_MISSING_USER; kind++) begin
      name = $sformatf("abort %0d", kind);
      broken_tile(break_t'(kind), break_edge, first_edge);
      send_pixels(WIDTH * HEIGHT - 1, -1, 1'b0, pixel_edges);
      send_beat(1'b0, 1'b1, 1'b0, accept_edge);
      idle(540);
      check(log_error[break_edge], $sformatf("%s: framing error event after the breaking beat", name));
      check(count_high(log_error, first_edge - 8, cycle) == 1, $sformatf("%s: exactly one framing error event", name));
      check(!log_pixel_valid[break_edge] && !log_header_valid[break_edge], $sformatf("%s: breaking beat dropped", name));
      check(count_high(log_drained, first_edge, cycle) == 0, $sformatf("%s: aborted tile not drained", name));
      check(all_equal(log_in_progress, break_edge + 4, cycle, 1'b0), $sformatf("%s: no tile after the abort", name));
      check_ready_gap(break_edge, name);
    end

    // Core reset in the cycle of a framing error event
    broken_tile(BREAK_EARLY_LAST, break_edge, first_edge);
    @(negedge clk);
    check(framing_error_event && cycle == break_edge, "reset at abort: event high before the reset");
    apply_reset(release_edge, "reset at abort");

    // The first beat waits through the sweep and is taken with the first ready
    clean_tile("tile after reset", start_edge, first_edge, last_edge);
    check(!log_ready[start_edge - 2] && log_ready[start_edge - 1],
          "tile after reset: waiting beat taken on the first edge with ready high");
    check_reset_sweep(release_edge, "reset at abort");
    check(count_high(log_error, release_edge, cycle) == 0, "tile after reset: no framing error");
    check(count_high(log_drained, release_edge, cycle) == 1, "tile after reset: drained once");
    check_ready_gap(last_edge, "tile after reset");

    if (failures == 0 && checks > 0) begin
      $display("%0d checks", checks);
      $display("TEST PASS");
    end else begin
      $display("%0d of %0d checks missed", failures, checks);
      $display("TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (LOG_CYCLES - 100));
    $display("TEST FAIL: time-out");
    $finish;
  end

endmodule
