// Four-state reset check of drz_top from an unknown start
`timescale 1ns/1ps

module drz_xcheck_tb #(
  parameter int DRAIN_BEATS = 512
);

  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;

  localparam int WIDTH = 4;
  localparam int HEIGHT = 3;
  localparam int FRAMES = 2;

  localparam logic [6:0] ADDRESS_FRAME_SIZE = 7'd2;
  localparam logic [6:0] ADDRESS_FRAMES = 7'd3;
  localparam logic [6:0] ADDRESS_TILE_COUNT = 7'd5;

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
    if (miss_count <= 20) begin
      $display("MISS %s", what);
    end
  endfunction

  // Core domain, from the first clk edge with rst_n low
  bit core_armed = 1'b0;
  int core_cycle = 0;
  bit beat_seen = 1'b0;
  int beat_count = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_armed = 1'b1;
    end
    if (core_armed) begin
      core_cycle++;
    end
  end

  always @(negedge clk) begin
    if (core_armed) begin
      if ($isunknown(s_axis_tready)) begin
        miss($sformatf("clk cycle %0d: s_axis_tready is %b", core_cycle, s_axis_tready));
      end
      if ($isunknown(m_axis_tvalid)) begin
        miss($sformatf("clk cycle %0d: m_axis_tvalid is %b", core_cycle, m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1) begin
        beat_seen = 1'b1;
        beat_count++;
      end
      if (!beat_seen) begin
        if (m_axis_tdata !== '0) begin
          miss($sformatf("clk cycle %0d: m_axis_tdata is %h before the first beat", core_cycle, m_axis_tdata));
        end
        if (m_axis_tuser !== '0) begin
          miss($sformatf("clk cycle %0d: m_axis_tuser is %b before the first beat", core_cycle, m_axis_tuser));
        end
      end else begin
        if ($isunknown(m_axis_tdata)) begin
          miss($sformatf("clk cycle %0d: m_axis_tdata is %h", core_cycle, m_axis_tdata));
        end
        if ($isunknown(m_axis_tuser)) begin
          miss($sformatf("clk cycle %0d: m_axis_tuser is %b", core_cycle, m_axis_tuser));
        end
      end
    end
  end

  // Ring domain, from the first clk_ring edge with rst_ring_n low
  bit ring_armed = 1'b0;
  int ring_cycle = 0;

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) begin
      ring_armed = 1'b1;
    end
    if (ring_armed) begin
      ring_cycle++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) begin
        miss($sformatf("clk_ring cycle %0d: ring_out_valid is %b", ring_cycle, ring_out_valid));
      end else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        miss($sformatf("clk_ring cycle %0d: ring_out_data is %b with ring_out_valid high", ring_cycle, ring_out_data));
      end else if (ring_out_valid === 1'b0 && ring_out_data !== 8'd0) begin
        miss($sformatf("clk_ring cycle %0d: ring_out_data is %b with ring_out_valid low", ring_cycle, ring_out_data));
      end
    end
  end

  // Ring master
  logic [7:0] reply [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      reply.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] value, output logic [31:0] read_value);
    logic [7:0] packet [7];
    packet = '{8'h3A, {write, address}, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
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
    read_value = 'x;
    if (reply.size() != 7 || reply[6] !== 8'h01) begin
      miss($sformatf("ring access to register %0d not done (%0d bytes back)", address, reply.size()));
    end else begin
      read_value = {reply[5], reply[4], reply[3], reply[2]};
    end
  endtask

  // Stream source
  task automatic send_beat(input logic [63:0] data, input logic user, input logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
  endtask

  // Drops off the grid, so that every footprint covers four cells, with one
  // flagged pixel and frame weights below full
  task automatic send_tile();
    for (int frame = 0; frame < FRAMES; frame++) begin
      logic [15:0] header [7];
      header = '{16'h0A80 + 16'(frame * 16'h0040), 16'h0740, 16'h4200, 16'h0100, 16'hFF00, 16'h3E00, 16'(48 + frame * 15)};
      for (int index = 0; index < 7; index++) begin
        logic [63:0] beat;
        beat = {4{header[index]}};
        beat[15] = (index == 6) && (frame == 0);
        send_beat(beat, index == 0, 1'b0);
      end
      for (int pixel = 0; pixel < WIDTH * HEIGHT; pixel++) begin
        logic [63:0] beat;
        for (int lane = 0; lane < 4; lane++) begin
          beat[16*lane +: 16] = 16'((pixel * 331 + lane * 97 + frame * 53) % 4096);
        end
        beat[12] = (pixel == 5);
        send_beat(beat, 1'b0, pixel == WIDTH * HEIGHT - 1);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Outputs before the first clock edge, to show that the start is unknown
  initial begin
    #(CLK_PERIOD / 4.0);
    $display("XCHECK start s_axis_tready %b m_axis_tvalid %b m_axis_tdata[7:0] %b ring_out_valid %b ring_out_data %b",
      s_axis_tready, m_axis_tvalid, m_axis_tdata[7:0], ring_out_valid, ring_out_data);
  end

  // Run
  initial begin
    logic [31:0] unused;
    logic [31:0] tile_count;

    // Both resets for three clk_ring cycles, about 14 clk cycles
    repeat (3) @(negedge clk_ring);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;

    // Past the clear sweep
    fork
      wait (s_axis_tready === 1'b1);
      repeat (2000) @(posedge clk);
    join_any
    disable fork;
    if (s_axis_tready !== 1'b1) begin
      miss("s_axis_tready never rose after reset");
    end
    repeat (200) @(posedge clk);

    ring_access(1'b1, ADDRESS_FRAME_SIZE, {16'd0, 8'(HEIGHT), 8'(WIDTH)}, unused);
    ring_access(1'b1, ADDRESS_FRAMES, 32'(FRAMES), unused);

    send_tile();
    fork
      wait (beat_count == DRAIN_BEATS);
      repeat (2000) @(posedge clk);
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    ring_access(1'b0, ADDRESS_TILE_COUNT, 32'd0, tile_count);
    repeat (10) @(posedge clk);

    // The run must have reached the outputs, or the check proves nothing
    if (beat_count != DRAIN_BEATS) begin
      miss($sformatf("%0d output beats seen, expected %0d", beat_count, DRAIN_BEATS));
    end
    if (tile_count !== 32'd1) begin
      miss($sformatf("TILE_COUNT read as %h, expected 1", tile_count));
    end
    $display("XCHECK clk_cycles %0d clk_ring_cycles %0d beats %0d", core_cycle, ring_cycle, beat_count);

    if (miss_count == 0) begin
      $display("CHECK PASS");
      $finish;
    end else begin
      $display("CHECK FAIL %s (%0d misses)", first_miss, miss_count);
      $fatal(1, "reset check failed");
    end
  end

  // Watchdog
  initial begin
    #200us;
    $display("CHECK FAIL time-out");
    $fatal(1, "reset check timed out");
  end

endmodule
