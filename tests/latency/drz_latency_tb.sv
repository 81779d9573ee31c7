// Latencies of band 0, measured at the pins of its bank memories
`timescale 1ns/1ps

`ifndef DRZ_SRAM_ADDRESS_BITS
`define DRZ_SRAM_ADDRESS_BITS 9
`endif

module drz_latency_tb #(
  parameter int WRITE_LIMIT = 13,
  parameter int DRAIN_LIMIT = 11
);

  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;

  localparam int WIDTH = 3;
  localparam int HEIGHT = 2;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int FRAME_WEIGHT = 63;
  localparam int ADDRESS_BITS = `DRZ_SRAM_ADDRESS_BITS;

  localparam logic [6:0] ADDRESS_FRAME_SIZE = 7'd2;
  localparam logic [6:0] ADDRESS_FRAMES = 7'd3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Misses
  int    miss_count = 0;
  string first_miss = "";

  function automatic void miss(string what);
    if (miss_count == 0) begin
      first_miss = what;
    end
    miss_count++;
    $display("MISS %s", what);
  endfunction

  function automatic int edges_between(realtime from, realtime to);
    return $rtoi((to - from) / CLK_PERIOD + 0.5);
  endfunction

  // Pixels sent and the write that each one expects
  realtime     accept_time [PIXELS];
  logic [ADDRESS_BITS-1:0] expected_address [PIXELS];
  logic [31:0] expected_word [PIXELS];
  int          write_edges [PIXELS];
  int          sent = 0;
  realtime     last_pixel_time = -1.0;

  // Memory events, called by the probes
  int      probe_count = 0;
  realtime drain_read_time = -1.0;
  realtime valid_rise_time = -1.0;

  function automatic void note_probe(string path);
    probe_count++;
    $display("PROBE %s", path);
  endfunction

  function automatic void note_write(realtime at, logic [ADDRESS_BITS-1:0] address, logic [31:0] word);
    for (int pixel = 0; pixel < sent; pixel++) begin
      if (write_edges[pixel] < 0 && at > accept_time[pixel] && address === expected_address[pixel] && word === expected_word[pixel]) begin
        write_edges[pixel] = edges_between(accept_time[pixel], at);
        return;
      end
    end
  endfunction

  // The tile's pixels never read address 0, so the first read of it after
  // the last pixel is the drain's
  function automatic void note_read(realtime at, logic [ADDRESS_BITS-1:0] address);
    if (last_pixel_time >= 0.0 && at > last_pixel_time && address === '0 && drain_read_time < 0.0) begin
      drain_read_time = at;
    end
  endfunction

  // The output register loads on a clk edge, so its rise marks that edge
  always @(m_axis_tvalid) begin
    if (m_axis_tvalid === 1'b1 && drain_read_time >= 0.0 && valid_rise_time < 0.0) begin
      valid_rise_time = $realtime;
    end
  end

  // Ring master
  logic [7:0] reply [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      reply.push_back(ring_out_data);
    end
  end

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] packet [7];
    packet = '{8'h3A, {1'b1, address}, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    reply.delete();
    foreach (packet[index]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (16) @(negedge clk_ring);
    if (reply.size() != 7 || reply[6] !== 8'h01) begin
      miss($sformatf("ring write of register %0d not done (%0d bytes back)", address, reply.size()));
    end
  endtask

  // Stream source
  task automatic send_beat(input logic [63:0] data, input logic user, input logic last, output realtime accepted);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
    accepted = $realtime;
  endtask

  function automatic logic [63:0] all_lanes(logic [15:0] word);
    return {4{word}};
  endfunction

  // One frame of 3 x 2 pixels at X = 5 + 2c, Y = 3 + 2r. Each drop lies on
  // the grid, so it adds to exactly one cell, and its word is known from the
  // pixel alone because the clear sweep has zeroed the banks.
  task automatic send_tile();
    logic [15:0] header [7];
    realtime     accepted;
    header = '{16'h0500, 16'h0300, 16'h4000, 16'h0000, 16'h0000, 16'h4000, 16'(FRAME_WEIGHT)};

    for (int index = 0; index < 7; index++) begin
      logic [63:0] beat;
      beat = all_lanes(header[index]);
      if (index == 6) begin
        beat[15] = 1'b1;
      end
      send_beat(beat, index == 0, 1'b0, accepted);
    end

    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        int          pixel;
        logic [11:0] value;
        logic [5:0]  x;
        logic [4:0]  y;
        logic [63:0] beat;
        pixel = row * WIDTH + column;
        value = 12'(1000 + 211 * pixel);
        x = 6'(5 + 2 * column);
        y = 5'(3 + 2 * row);
        for (int lane = 0; lane < 4; lane++) begin
          beat[16*lane +: 16] = 16'(value + 7 * lane);
        end
        expected_address[pixel] = ADDRESS_BITS'({y[4:1], x[5:1]});
        expected_word[pixel] = {10'(FRAME_WEIGHT), 22'(value * FRAME_WEIGHT)};
        write_edges[pixel] = -1;
        send_beat(beat, 1'b0, pixel == PIXELS - 1, accepted);
        accept_time[pixel] = accepted;
        sent = pixel + 1;
      end
    end
    last_pixel_time = accept_time[PIXELS - 1];

    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Run
  initial begin
    int write_worst;
    int drain;

    repeat (3) @(negedge clk_ring);
    rst_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    ring_write(ADDRESS_FRAME_SIZE, {16'd0, 8'(HEIGHT), 8'(WIDTH)});
    ring_write(ADDRESS_FRAMES, 32'd1);

    fork
      wait (s_axis_tready === 1'b1);
      repeat (2000) @(posedge clk);
    join_any
    disable fork;
    if (s_axis_tready !== 1'b1) begin
      miss("s_axis_tready never rose after reset");
    end else begin
      send_tile();
      fork
        wait (valid_rise_time >= 0.0);
        repeat (2000) @(posedge clk);
      join_any
      disable fork;
    end

    // Figures
    if (probe_count != 4) begin
      miss($sformatf("%0d bank memories found below u_band0, expected 4", probe_count));
    end

    write_worst = -1;
    for (int pixel = 0; pixel < sent; pixel++) begin
      if (write_edges[pixel] < 0) begin
        miss($sformatf("no write of pixel %0d seen at address %0d", pixel, expected_address[pixel]));
      end else if (write_edges[pixel] > write_worst) begin
        write_worst = write_edges[pixel];
      end
      $display("PIXEL %0d address %0d write_cycles %0d", pixel, expected_address[pixel], write_edges[pixel]);
    end
    if (sent != PIXELS) begin
      miss($sformatf("%0d of %0d pixels sent", sent, PIXELS));
    end

    if (write_worst >= 0) begin
      $display("LATENCY write_cycles %0d", write_worst);
      if (write_worst > WRITE_LIMIT) begin
        miss($sformatf("write_cycles %0d over the limit of %0d", write_worst, WRITE_LIMIT));
      end
    end

    if (drain_read_time < 0.0) begin
      miss("no drain read of address 0 seen after the tile");
    end else if (valid_rise_time < 0.0) begin
      miss("m_axis_tvalid did not rise after the drain read");
    end else begin
      drain = edges_between(drain_read_time, valid_rise_time);
      $display("LATENCY drain_cycles %0d", drain);
      if (drain > DRAIN_LIMIT) begin
        miss($sformatf("drain_cycles %0d over the limit of %0d", drain, DRAIN_LIMIT));
      end
    end

    if (miss_count == 0) begin
      $display("CHECK PASS");
      $finish;
    end else begin
      $display("CHECK FAIL %s", first_miss);
      $fatal(1, "latency check failed");
    end
  end

  // Watchdog
  initial begin
    #200us;
    $display("CHECK FAIL time-out");
    $fatal(1, "latency check timed out");
  end

endmodule
