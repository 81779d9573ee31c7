// Checks of the derivative's drz_mbist alone, over 1,024 words, on an array
// model of the four banks with one planted fault at a time
module mbist_tb
  import drz_pkg::*;
;

  localparam int WORDS = 1024;
  localparam int RUN_OPS = 2 * (WORDS + 4 * 2 * WORDS + WORDS);

  // The first op reaches the macro two edges after the edge that takes the
  // start and the last one RUN_OPS - 1 edges later. Done rises two edges
  // after that, with the last compare.
  localparam int START_TO_DONE = RUN_OPS + 3;

  logic                         clk;
  logic                         rst_n;
  logic                         test_mode;
  logic                         start;
  logic                         bist_enable;
  logic                         bist_write_enable;
  logic                         bist_read_enable;
  logic [BANK_ADDRESS_BITS-1:0] bist_address;
  logic [31:0]                  bist_write_data;
  logic [3:0][31:0]             read_data;
  logic                         done;
  logic [3:0]                   fail;

  drz_mbist u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (start),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (read_data),
    .done              (done),
    .fail              (fail)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Array model
  // A read returns the word as it was before the edge and holds it until
  // the next read, as the macro's port B does. read_data is the bank
  // accumulator's read-data register, one edge later.
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_NO_FALL,
    FAULT_NO_RISE,
    FAULT_DECODER,
    FAULT_COUPLING,
    FAULT_BIT_BRIDGE,
    FAULT_NEIGHBOURS
  } fault_t;

  logic [31:0] memory [4][WORDS];
  logic [31:0] macro_out [4];
  fault_t      fault;
  int          fault_bank;
  int          fault_word;
  int          fault_other;
  int          fault_bit;
  logic        fault_value;

  // A decoder fault sends the address fault_word to the word fault_other
  function automatic int word_of(input int bank, input int address);
    if (fault == FAULT_DECODER && bank == fault_bank && address == fault_word) begin
      return fault_other;
    end
    return address;
  endfunction

  // The neighbourhood fault reads bit fault_bit of fault_word as 1 while the
  // same bit of both neighbouring words holds 1. Only a background whose
  // phase alternates with the address puts a 0 between two 1s there.
  function automatic logic [31:0] stored(input int bank, input int word);
    logic [31:0] value;
    value = memory[bank][word];
    if (bank == fault_bank && word == fault_word) begin
      if (fault == FAULT_STUCK) begin
        value[fault_bit] = fault_value;
      end
      if (fault == FAULT_BIT_BRIDGE) begin
        value[fault_bit] = value[fault_bit] & value[fault_bit + 1];
        value[fault_bit + 1] = value[fault_bit];
      end
      if (fault == FAULT_NEIGHBOURS && memory[bank][word - 1][fault_bit] && memory[bank][word + 1][fault_bit]) begin
        value[fault_bit] = 1'b1;
      end
    end
    return value;
  endfunction

  // Transition faults keep the old bit, and the coupling fault <up;1> sets
  // the victim's bit when the aggressor's bit rises
  task automatic store(input int bank, input int address, input logic [31:0] data);
    int          word;
    logic [31:0] old;
    word = word_of(bank, address);
    old = memory[bank][word];
    if (bank == fault_bank && word == fault_word) begin
      if (fault == FAULT_NO_FALL && old[fault_bit]) begin
        data[fault_bit] = 1'b1;
      end
      if (fault == FAULT_NO_RISE && !old[fault_bit]) begin
        data[fault_bit] = 1'b0;
      end
    end
    memory[bank][word] = data;
    if (fault == FAULT_COUPLING && bank == fault_bank && word == fault_other
        && !old[fault_bit] && data[fault_bit]) begin
      memory[bank][fault_word][fault_bit] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_data[bank] <= macro_out[bank];
      if (bist_enable && bist_read_enable) begin
        macro_out[bank] <= stored(bank, word_of(bank, int'(bist_address)));
      end
    end
    if (bist_enable && bist_write_enable) begin
      for (int bank = 0; bank < 4; bank++) begin
        store(bank, int'(bist_address), bist_write_data);
      end
    end
  end

  // Reference March C- on both backgrounds
  typedef struct {
    logic        write;
    int          address;
    logic [31:0] word;
    int          element;
    int          background;
  } op_t;

  op_t reference [$];

  function automatic logic [31:0] pattern(input int background, input logic value, input int address);
    logic [31:0] word;
    if (background == 0) begin
      word = '0;
    end else if (address % 2 == 0) begin
      word = 32'h5555_5555;
    end else begin
      word = 32'hAAAA_AAAA;
    end
    return value ? ~word : word;
  endfunction

  task automatic add_op(input logic write, input int background, input int element, input logic value,
                        input int address);
    op_t op;
    op.write = write;
    op.address = address;
    op.word = pattern(background, value, address);
    op.element = element;
    op.background = background;
    reference.push_back(op);
  endtask

  task automatic build_reference();
    reference.delete();
    for (int background = 0; background < 2; background++) begin
      for (int address = 0; address < WORDS; address++) begin
        add_op(1'b1, background, 0, 1'b0, address);
      end
      for (int address = 0; address < WORDS; address++) begin
        add_op(1'b0, background, 1, 1'b0, address);
        add_op(1'b1, background, 1, 1'b1, address);
      end
      for (int address = 0; address < WORDS; address++) begin
        add_op(1'b0, background, 2, 1'b1, address);
        add_op(1'b1, background, 2, 1'b0, address);
      end
      for (int address = WORDS - 1; address >= 0; address--) begin
        add_op(1'b0, background, 3, 1'b0, address);
        add_op(1'b1, background, 3, 1'b1, address);
      end
      for (int address = WORDS - 1; address >= 0; address--) begin
        add_op(1'b0, background, 4, 1'b1, address);
        add_op(1'b1, background, 4, 1'b0, address);
      end
      for (int address = 0; address < WORDS; address++) begin
        add_op(1'b0, background, 5, 1'b0, address);
      end
    end
  endtask

  // Pin checks on every edge
  // The memory enables must be low on the edge of each enable change and on
  // the edge after it, no access may come while the enable is low, and done
  // may rise only with the enable low since the edge before. Every op is
  // held against the reference, which gives each element's addresses in
  // their order and the background's word at each address.
  string group_name;
  int    group_errors;
  int    groups_passed;
  int    groups_failed;
  int    op_index;
  int    op_errors;
  int    high_half_ops;
  int    top_address;
  int    edge_count;
  int    start_edge;
  int    done_edge;
  logic  previous_enable;
  logic  previous_write;
  logic  previous_read;
  logic  previous_done;

  task automatic error(input string message);
    group_errors++;
    if (group_errors <= 10) begin
      $display("MISS  %s: %s at %0t", group_name, message, $time);
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && !test_mode) begin
      if (bist_enable != previous_enable && (bist_write_enable || bist_read_enable
          || previous_write || previous_read)) begin
        error("memory enable high beside an enable change");
      end
      if (!bist_enable && (bist_write_enable || bist_read_enable)) begin
        error("access with the enable low");
      end
      if (bist_write_enable && bist_read_enable) begin
        error("read and write on one edge");
      end
      if (done && !previous_done) begin
        done_edge = edge_count - 1;
        if (bist_enable || previous_enable) begin
          error("done before the enable fell");
        end
      end
      if (start) begin
        start_edge = edge_count;
      end
      if (bist_write_enable || bist_read_enable) begin
        if (bist_address[BANK_ADDRESS_BITS-1]) begin
          high_half_ops++;
        end
        if (int'(bist_address) > top_address) begin
          top_address = int'(bist_address);
        end
        if (op_index >= reference.size()) begin
          error("op after the end of the march");
        end else if (reference[op_index].write != bist_write_enable
                     || reference[op_index].address != int'(bist_address)
                     || (bist_write_enable && reference[op_index].word != bist_write_data)) begin
          op_errors++;
          if (op_errors <= 5) begin
            error($sformatf("op %0d (background %0d, element %0d) is %s %0d %h, expected %s %0d %h", op_index,
              reference[op_index].background, reference[op_index].element,
              bist_write_enable ? "write" : "read", bist_address, bist_write_data,
              reference[op_index].write ? "write" : "read", reference[op_index].address,
              reference[op_index].word));
          end
        end
        op_index++;
      end
    end
    previous_enable = bist_enable;
    previous_write = bist_write_enable;
    previous_read = bist_read_enable;
    previous_done = done;
  end

  // Groups
  task automatic begin_group(input string name);
    group_name = name;
    group_errors = 0;
    op_index = 0;
    op_errors = 0;
    high_half_ops = 0;
    top_address = -1;
    start_edge = -1;
    done_edge = -1;
  endtask

  task automatic end_group();
    if (group_errors == 0) begin
      groups_passed++;
      $display("PASS %s", group_name);
    end else begin
      groups_failed++;
      $display("FAIL %s (%0d errors)", group_name, group_errors);
    end
  endtask

  task automatic plant(input fault_t kind, input int bank, input int word, input int other,
                       input int bit_index, input logic value);
    fault = kind;
    fault_bank = bank;
    fault_word = word;
    fault_other = other;
    fault_bit = bit_index;
    fault_value = value;
  endtask

  task automatic fill_random();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[bank][word] = $urandom();
      end
    end
  endtask

  // One whole run from a start pulse to done, with the fail flags checked
  task automatic run(input logic [3:0] expected_fail);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (done) begin
      error("done still high after the start");
    end
    if (fail != 4'd0) begin
      error("fail not cleared by the start");
    end
    fork
      begin
        wait (done);
      end
      begin
        repeat (START_TO_DONE + 100) @(posedge clk);
        error("no done");
      end
    join_any
    disable fork;

    // The edge checks see done one edge after it rises
    repeat (2) @(negedge clk);
    if (done_edge - start_edge != START_TO_DONE) begin
      error($sformatf("done %0d edges after the start, expected %0d", done_edge - start_edge, START_TO_DONE));
    end
    if (op_index != RUN_OPS) begin
      error($sformatf("%0d ops, expected %0d", op_index, RUN_OPS));
    end
    if (fail !== expected_fail) begin
      error($sformatf("fail %b, expected %b", fail, expected_fail));
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    start = 1'b0;
    edge_count = 0;
    previous_enable = 1'b0;
    previous_write = 1'b0;
    previous_read = 1'b0;
    previous_done = 1'b0;
    groups_passed = 0;
    groups_failed = 0;
    plant(FAULT_NONE, -1, -1, -1, 0, 1'b0);
    for (int bank = 0; bank < 4; bank++) begin
      macro_out[bank] = '0;
    end
    fill_random();
    build_reference();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Fault-free run: sequence, guard edges, length, no fail, and the
    // checkerboard left in every word
    begin_group("fault-free run");
    if (BANK_DEPTH != WORDS || BANK_ADDRESS_BITS != 10) begin
      error($sformatf("bank depth %0d and %0d address bits, expected %0d and 10", BANK_DEPTH, BANK_ADDRESS_BITS,
        WORDS));
    end
    run(4'b0000);
    if (high_half_ops != RUN_OPS / 2 || top_address != WORDS - 1) begin
      error($sformatf("%0d ops with address bit 9 set and %0d the highest address, expected %0d and %0d",
        high_half_ops, top_address, RUN_OPS / 2, WORDS - 1));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (memory[bank][word] !== pattern(1, 1'b0, word)) begin
          error($sformatf("bank %0d word %0d holds %h after the run", bank, word, memory[bank][word]));
        end
      end
    end
    $display("run: %0d edges from the edge that takes the start to the edge on which done rises",
      done_edge - start_edge);
    end_group();

    // One planted fault a run, each in one bank
    begin_group("stuck-at 0, bank 1");
    plant(FAULT_STUCK, 1, 77, -1, 5, 1'b0);
    run(4'b0010);
    end_group();

    begin_group("stuck-at 1 in the last word, bank 2");
    plant(FAULT_STUCK, 2, 1023, -1, 31, 1'b1);
    run(4'b0100);
    end_group();

    begin_group("transition fault, no fall, bank 3");
    plant(FAULT_NO_FALL, 3, 600, -1, 0, 1'b0);
    run(4'b1000);
    end_group();

    begin_group("transition fault, no rise, bank 0");
    plant(FAULT_NO_RISE, 0, 512, -1, 17, 1'b0);
    run(4'b0001);
    end_group();

    begin_group("decoder fault, adjacent addresses across bit 9, bank 0");
    plant(FAULT_DECODER, 0, 511, 512, 0, 1'b0);
    run(4'b0001);
    end_group();

    begin_group("decoder fault, 512 apart, bank 3");
    plant(FAULT_DECODER, 3, 5, 517, 0, 1'b0);
    run(4'b1000);
    end_group();

    begin_group("decoder fault, 512 apart from above, bank 1");
    plant(FAULT_DECODER, 1, 900, 388, 0, 1'b0);
    run(4'b0010);
    end_group();

    // Only the descending elements catch an aggressor above its victim at an
    // even distance on one bit, where both backgrounds give them equal values
    begin_group("coupling <up;1>, aggressor 512 above, bank 2");
    plant(FAULT_COUPLING, 2, 100, 612, 7, 1'b0);
    run(4'b0100);
    end_group();

    begin_group("coupling <up;1>, aggressor 512 below, bank 1");
    plant(FAULT_COUPLING, 1, 801, 289, 12, 1'b0);
    run(4'b0010);
    end_group();

    begin_group("coupling <up;1>, aggressor below and adjacent, bank 3");
    plant(FAULT_COUPLING, 3, 301, 300, 12, 1'b0);
    run(4'b1000);
    end_group();

    begin_group("bridge between neighbouring bits, bank 0");
    plant(FAULT_BIT_BRIDGE, 0, 33, -1, 3, 1'b0);
    run(4'b0001);
    end_group();

    begin_group("odd bit between two 1s, checkerboard only, bank 2");
    plant(FAULT_NEIGHBOURS, 2, 700, -1, 1, 1'b0);
    run(4'b0100);
    end_group();

    // The next start clears the flags of the last run
    begin_group("second run after a failing one");
    plant(FAULT_NONE, -1, -1, -1, 0, 1'b0);
    run(4'b0000);
    end_group();

    // Scan keeps the macros on their functional pins
    begin_group("test_mode during a run");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (15000) @(negedge clk);
    test_mode = 1'b1;
    #1;
    if (bist_enable || bist_write_enable || bist_read_enable) begin
      error("test port enabled in test_mode");
    end
    @(negedge clk);
    if (bist_enable || bist_write_enable || bist_read_enable) begin
      error("test port enabled in test_mode");
    end

    // Reset in mid-run drops the enable at once
    test_mode = 1'b0;
    #1;
    if (!bist_enable) begin
      error("enable low in mid-run");
    end
    rst_n = 1'b0;
    #1;
    if (bist_enable || bist_write_enable || bist_read_enable || done || fail != 4'd0) begin
      error("reset left the test port or the flags set");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    end_group();

    begin_group("run after a reset in mid-run");
    run(4'b0000);
    end_group();

    $display("%0d passed, %0d failed", groups_passed, groups_failed);
    $finish;
  end

endmodule
