// Directed test of the 64-row derivative's register file alone, with its event
// inputs driven directly
`timescale 1ns/1ps

module drz_regs_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam logic [31:0] ID_VALUE = 32'h445A_0104;
  localparam int COUNT_LIMIT = 32'hFFFF;
  localparam logic [6:0] ADDRESS_ABORT_COUNT = 7'd7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_request = 1'b0;
  logic        ring_write = 1'b0;
  logic [6:0]  ring_address = '0;
  logic [31:0] ring_write_data = '0;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;
  logic        config_enable;
  logic [7:0]  config_width;
  logic [7:0]  config_height;
  logic [4:0]  config_frames;
  logic        tile_in_progress = 1'b0;
  logic        framing_error_event = 1'b0;
  logic        frame_done_event = 1'b0;
  logic        tile_drained_event = 1'b0;
  logic [3:0]  overflow_event = '0;
  logic        rst_ring_n = 1'b1;

  drz_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .ring_request        (ring_request & rst_ring_n),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_acknowledge    (ring_acknowledge),
    .ring_read_data      (ring_read_data),
    .config_enable       (config_enable),
    .config_width        (config_width),
    .config_height       (config_height),
    .config_frames       (config_frames),
    .tile_in_progress    (tile_in_progress),
    .framing_error_event (framing_error_event),
    .frame_done_event    (frame_done_event),
    .tile_drained_event  (tile_drained_event),
    .overflow_event      (overflow_event)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Rising edges so far, read at falling edges
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS  %s", what);
    end
  endtask

  // One access: request up, wait for the acknowledge, request down, wait for
  // the acknowledge to fall. Inputs change at falling edges only.
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
                        output logic [31:0] value, output int acknowledge_edge);
    int cycles;
    @(negedge clk);
    ring_write = write;
    ring_address = address;
    ring_write_data = data;
    ring_request = 1'b1;
    cycles = 0;
    while (ring_acknowledge !== 1'b1 && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    acknowledge_edge = edge_count;
    check(ring_acknowledge === 1'b1, $sformatf("%s of register %0d acknowledged", write ? "write" : "read", address));
    value = ring_read_data;
    ring_request = 1'b0;
    cycles = 0;
    while (ring_acknowledge !== 1'b0 && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    check(ring_acknowledge === 1'b0, $sformatf("acknowledge of register %0d fell", address));
    repeat (3)
      @(negedge clk);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    int acknowledge_edge;
    access(1'b1, address, data, value, acknowledge_edge);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int acknowledge_edge;
    access(1'b0, address, 32'h0, value, acknowledge_edge);
    check(value === expected, $sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // Framing error events, one per cycle while high
  task automatic framing_events(input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      framing_error_event = 1'b1;
      if (spacing > 0) begin
        @(negedge clk);
        framing_error_event = 1'b0;
        repeat (spacing - 1)
          @(negedge clk);
      end
    end
    @(negedge clk);
    framing_error_event = 1'b0;
    repeat (2)
      @(negedge clk);
  endtask

  function automatic int held(input int value);
    return value > COUNT_LIMIT ? COUNT_LIMIT : value;
  endfunction

  int count;
  int next_power;
  int reads_before;
  int reads_after;
  int met;
  logic [31:0] value;
  int acknowledge_edge;
  int event_edge;

  // A read of ABORT_COUNT and one abort, which comes lead cycles after the
  // read is started. Within two cycles of the acknowledge either order is
  // allowed, and the next read must see the abort.
  task automatic abort_meets_read(input int lead);
    int after;
    fork
      begin
        repeat (4)
          @(negedge clk);
        access(1'b0, ADDRESS_ABORT_COUNT, 32'h0, value, acknowledge_edge);
      end
      begin
        repeat (lead + 1)
          @(negedge clk);
        framing_error_event = 1'b1;
        event_edge = edge_count + 1;
        @(negedge clk);
        framing_error_event = 1'b0;
      end
    join
    after = held(count + 1);
    if (event_edge == acknowledge_edge)
      met++;
    if (event_edge < acknowledge_edge - 2)
      check(value === after, $sformatf("ABORT_COUNT reads %h after an abort %0d cycles before the read, expected %h",
                                       value, acknowledge_edge - event_edge, after));
    else if (event_edge > acknowledge_edge + 2)
      check(value === count, $sformatf("ABORT_COUNT reads %h before an abort %0d cycles after the read, expected %h",
                                       value, event_edge - acknowledge_edge, count));
    else
      check(value === count || value === after,
            $sformatf("ABORT_COUNT reads %h with an abort %0d cycles from the read, expected %h or %h", value,
                      event_edge - acknowledge_edge, count, after));
    if (after != count && value === count)
      reads_before++;
    else if (after != count && value === after)
      reads_after++;
    count = after;
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT in the read after an abort met a read");
  endtask

  // An abort in each cycle around a read
  task automatic abort_read_sweep(input string where);
    reads_before = 0;
    reads_after = 0;
    met = 0;
    for (int lead = 0; lead <= 10; lead++)
      abort_meets_read(lead);
    check(met > 0, $sformatf("an abort fell in the cycle of a read, %s", where));
    $display("%s: %0d of 11 reads met by aborts changed the count, %0d before, %0d after, %0d in the read cycle",
             where, reads_before + reads_after, reads_before, reads_after, met);
  endtask

  // The ring node's reset as the register file sees it: the request falls
  // between clk edges and stays low, while address and data hold. The aborts
  // start in the cycle of the assertion, and a read started cut cycles
  // earlier is cut by the reset (none for a negative cut).
  task automatic ring_reset(input int length, input int aborts, input int cut);
    int expected;
    expected = held(count + aborts);
    write_register(4, 32'h0000_0001);
    if (cut >= 0) begin
      @(negedge clk);
      ring_write = 1'b0;
      ring_address = ADDRESS_ABORT_COUNT;
      ring_request = 1'b1;
      repeat (cut)
        @(negedge clk);
      if (cut >= 3)
        check(ring_acknowledge === 1'b1, $sformatf("stimulus: read acknowledged before a ring reset %0d cycles later", cut));
      else
        check(ring_acknowledge === 1'b0, $sformatf("stimulus: read not yet acknowledged by a ring reset %0d cycles later", cut));
    end else begin
      @(negedge clk);
    end
    #(CLK_PERIOD / 4.0);
    rst_ring_n = 1'b0;
    ring_request = 1'b0;
    for (int n = 0; n < length; n++) begin
      framing_error_event = n < aborts;
      @(negedge clk);
    end
    framing_error_event = 1'b0;
    check(ring_acknowledge === 1'b0, "acknowledge low at the end of a ring reset");
    rst_ring_n = 1'b1;
    count = expected;

    // First access after the reset
    expect_register(ADDRESS_ABORT_COUNT, count, $sformatf("ABORT_COUNT after a ring reset with %0d aborts", aborts));
    expect_register(4, aborts > 0, $sformatf("STATUS after a ring reset with %0d aborts", aborts));
  endtask

  initial begin
    // Power-up reset, four cycles
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    // Reset values and the unused space
    expect_register(0, ID_VALUE, "ID");
    expect_register(1, 32'h0000_0001, "CONTROL after reset");
    expect_register(2, 32'h0000_2222, "FRAME_SIZE after reset");
    expect_register(3, 32'h0000_0010, "FRAMES after reset");
    expect_register(4, 32'h0000_0000, "STATUS after reset");
    expect_register(5, 32'h0000_0000, "TILE_COUNT after reset");
    expect_register(6, 32'h0000_0000, "FRAME_COUNT after reset");
    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after reset");
    for (int address = 8; address < 128; address++)
      expect_register(address, 32'h0, "unused register after reset");

    // Other events leave the count alone
    @(negedge clk);
    tile_drained_event = 1'b1;
    frame_done_event = 1'b1;
    overflow_event = 4'hF;
    tile_in_progress = 1'b1;
    repeat (3)
      @(negedge clk);
    tile_drained_event = 1'b0;
    frame_done_event = 1'b0;
    overflow_event = 4'h0;
    @(negedge clk);
    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after other events");
    expect_register(5, 32'h0000_0003, "TILE_COUNT after three events");
    expect_register(6, 32'h0000_0003, "FRAME_COUNT after three events");
    expect_register(4, 32'h0000_01F0, "STATUS after overflow events");
    tile_in_progress = 1'b0;
    write_register(4, 32'hFFFF_FFFF);

    // Single events with gaps, then a walk through every bit of the count
    framing_events(1, 3);
    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after one event");
    expect_register(4, 32'h0000_0001, "STATUS after one event");
    framing_events(2, 2);
    expect_register(ADDRESS_ABORT_COUNT, 32'h3, "ABORT_COUNT after three spaced events");
    framing_events(1, 0);
    count = 4;
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT after four events");
    for (int bit_index = 3; bit_index < 16; bit_index++) begin
      next_power = 1 << bit_index;
      framing_events(next_power - count, 0);
      count = next_power;
      expect_register(ADDRESS_ABORT_COUNT, count, $sformatf("ABORT_COUNT at %0d", count));
    end
    framing_events(32'hFFFF - count, 0);
    count = 32'hFFFF;
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT at 0xFFFF");
    expect_register(5, 32'h0000_0003, "TILE_COUNT after framing events");
    expect_register(6, 32'h0000_0003, "FRAME_COUNT after framing events");

    // Neighbours in the decode, and the unused space while the count is all ones
    expect_register(3, 32'h0000_0010, "FRAMES beside ABORT_COUNT");
    expect_register(5, 32'h0000_0003, "TILE_COUNT beside ABORT_COUNT");
    expect_register(6, 32'h0000_0003, "FRAME_COUNT beside ABORT_COUNT");
    for (int address = 8; address < 128; address++)
      expect_register(address, 32'h0, "unused register with ABORT_COUNT at 0xFFFF");

    // Writes are ignored and acknowledged
    write_register(ADDRESS_ABORT_COUNT, 32'h0000_0000);
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after a write of 0");
    write_register(ADDRESS_ABORT_COUNT, 32'h0001_0000);
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after a write of 0x10000");
    write_register(ADDRESS_ABORT_COUNT, 32'hFFFF_FFFF);
    expect_register(1, 32'h0000_0001, "CONTROL after writes of ABORT_COUNT");
    expect_register(2, 32'h0000_2222, "FRAME_SIZE after writes of ABORT_COUNT");
    expect_register(3, 32'h0000_0010, "FRAMES after writes of ABORT_COUNT");
    write_register(0, 32'h0000_0000);
    expect_register(0, ID_VALUE, "ID after a write");

    // Held at 0xFFFF, with STATUS[0] set by each abort
    write_register(4, 32'h0000_0001);
    expect_register(4, 32'h0000_0000, "STATUS cleared with ABORT_COUNT at 0xFFFF");
    for (int n = 0; n < 5; n++) begin
      framing_events(1, 0);
      expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, $sformatf("ABORT_COUNT after abort %0d at 0xFFFF", n + 1));
      expect_register(4, 32'h0000_0001, $sformatf("STATUS after abort %0d at 0xFFFF", n + 1));
      write_register(4, 32'h0000_0001);
    end
    framing_events(100, 0);
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after 100 aborts in a row at 0xFFFF");
    framing_events(4, 3);
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after spaced aborts at 0xFFFF");
    expect_register(4, 32'h0000_0001, "STATUS after aborts at 0xFFFF");
    expect_register(5, 32'h0000_0003, "TILE_COUNT after aborts at 0xFFFF");
    expect_register(6, 32'h0000_0003, "FRAME_COUNT after aborts at 0xFFFF");
    count = COUNT_LIMIT;

    // Aborts around reads and through ring resets at 0xFFFF
    abort_read_sweep("at 0xFFFF");
    ring_reset(10, 10, -1);
    ring_reset(24, 3, 1);
    ring_reset(10, 1, 4);

    // rst_n alone while events arrive, asserted between edges
    framing_events(100, 0);
    count = held(count + 100);
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT before rst_n");
    @(negedge clk);
    framing_error_event = 1'b1;
    repeat (3)
      @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    framing_error_event = 1'b0;
    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after rst_n");
    expect_register(0, ID_VALUE, "ID after rst_n");
    framing_events(3, 1);
    count = 3;
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT counting again after rst_n");

    // Aborts around reads below 0xFFFF
    abort_read_sweep("below 0xFFFF");
    check(reads_before > 0 && reads_after > 0, "reads below 0xFFFF saw the count both before and after an abort");

    // Ring resets below 0xFFFF
    ring_reset(10, 6, -1);
    ring_reset(10, 10, 1);
    ring_reset(24, 2, 4);

    // TILE_COUNT and FRAME_COUNT still wrap
    expect_register(5, 32'h0000_0000, "TILE_COUNT since rst_n");
    expect_register(6, 32'h0000_0000, "FRAME_COUNT since rst_n");
    @(negedge clk);
    tile_drained_event = 1'b1;
    frame_done_event = 1'b1;
    repeat (COUNT_LIMIT)
      @(negedge clk);
    tile_drained_event = 1'b0;
    frame_done_event = 1'b0;
    @(negedge clk);
    expect_register(5, 32'h0000_FFFF, "TILE_COUNT at 0xFFFF");
    expect_register(6, 32'h0000_FFFF, "FRAME_COUNT at 0xFFFF");
    @(negedge clk);
    tile_drained_event = 1'b1;
    frame_done_event = 1'b1;
    @(negedge clk);
    tile_drained_event = 1'b0;
    frame_done_event = 1'b0;
    @(negedge clk);
    expect_register(5, 32'h0000_0000, "TILE_COUNT wrapped");
    expect_register(6, 32'h0000_0000, "FRAME_COUNT wrapped");
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT after the other counters wrapped");

    // A ring reset whose aborts take the count to 0xFFFF and past it
    framing_events(COUNT_LIMIT - 2 - count, 0);
    count = COUNT_LIMIT - 2;
    expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT at 0xFFFD");
    ring_reset(10, 5, 1);

    // Aborts around reads from 0xFFFE, each after its own rst_n
    reads_before = 0;
    reads_after = 0;
    met = 0;
    for (int lead = 0; lead <= 10; lead++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4)
        @(negedge clk);
      rst_n = 1'b1;
      framing_events(COUNT_LIMIT - 1, 0);
      count = COUNT_LIMIT - 1;
      expect_register(ADDRESS_ABORT_COUNT, count, "ABORT_COUNT at 0xFFFE");
      abort_meets_read(lead);
      framing_events(1, 0);
      expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT after an abort past an abort that met a read");
    end
    check(met > 0, "an abort fell in the cycle of a read at 0xFFFE");
    check(reads_before > 0 && reads_after > 0, "reads at 0xFFFE saw the count both before and after an abort");
    $display("at 0xFFFE: %0d before, %0d after, %0d in the read cycle", reads_before, reads_after, met);

    // rst_n alone at 0xFFFF, with no abort, and the count starting over
    @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    expect_register(ADDRESS_ABORT_COUNT, 32'h0, "ABORT_COUNT after rst_n at 0xFFFF");
    framing_events(1, 0);
    expect_register(ADDRESS_ABORT_COUNT, 32'h1, "ABORT_COUNT after one abort past rst_n");
    framing_events(1, 2);
    expect_register(ADDRESS_ABORT_COUNT, 32'h2, "ABORT_COUNT after two aborts past rst_n");

    $display("%0d checks, %0d missed", checks, failures);
    if (failures == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d of %0d checks missed", failures, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
