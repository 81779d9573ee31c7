// Checks of the 64-row derivative's drz_bank_acc over its 1024 addresses, with
// the kit's SRAM model
module bank_acc_tb;

  localparam int WORDS = 1024;
  localparam logic [21:0] VALUE_MAX = '1;
  localparam logic [9:0] WEIGHT_MAX = '1;

  logic        clk;
  logic        rst_n;
  logic [9:0]  address;
  logic [5:0]  weight;
  logic [17:0] value;
  logic        accumulate;
  logic        drain;
  logic [31:0] drained_word;
  logic        overflow;

  drz_bank_acc u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .address      (address),
    .weight       (weight),
    .value        (value),
    .accumulate   (accumulate),
    .drain        (drain),
    .drained_word (drained_word),
    .overflow     (overflow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Golden model: every op sees all ops before it
  logic [31:0] model [WORDS];

  // Expected outputs, shifted once a cycle. An op set up at one falling
  // edge shows its drained word two falling edges later and its overflow
  // pulse three.
  logic        expect_word_valid [2];
  logic [31:0] expect_word [2];
  logic        expect_overflow [3];

  string group_name;
  int    group_checks;
  int    group_errors;
  int    groups_passed;
  int    groups_failed;

  // One op per cycle: check the outputs due now, then set up the op
  task automatic issue(input logic is_accumulate, input logic is_drain, input int op_address,
                       input int op_weight, input int op_value, input logic check_word = 1'b1);
    logic [22:0] value_sum;
    logic [10:0] weight_sum;

    @(negedge clk);
    if (expect_word_valid[1]) begin
      group_checks++;
      if (drained_word !== expect_word[1]) begin
        group_errors++;
        $display("%s: drained %h, expected %h at %0t", group_name, drained_word, expect_word[1], $time);
      end
    end
    group_checks++;
    if (overflow !== expect_overflow[2]) begin
      group_errors++;
      $display("%s: overflow %b, expected %b at %0t", group_name, overflow, expect_overflow[2], $time);
    end
    expect_word_valid[1] = expect_word_valid[0];
    expect_word[1] = expect_word[0];
    expect_overflow[2] = expect_overflow[1];
    expect_overflow[1] = expect_overflow[0];

    address = 10'(op_address);
    weight = 6'(op_weight);
    value = 18'(op_value);
    accumulate = is_accumulate;
    drain = is_drain;

    expect_word_valid[0] = is_drain && check_word;
    expect_word[0] = model[op_address];
    expect_overflow[0] = 1'b0;
    if (is_drain) begin
      model[op_address] = '0;
    end else if (is_accumulate) begin
      value_sum = {1'b0, model[op_address][21:0]} + 23'(op_value);
      weight_sum = {1'b0, model[op_address][31:22]} + 11'(op_weight);
      expect_overflow[0] = value_sum[22] || weight_sum[10];
      model[op_address][21:0] = value_sum[22] ? VALUE_MAX : value_sum[21:0];
      model[op_address][31:22] = weight_sum[10] ? WEIGHT_MAX : weight_sum[9:0];
    end
  endtask

  task automatic pixel(input int op_address, input int op_weight, input int op_value);
    issue(op_weight != 0, 1'b0, op_address, op_weight, op_value);
  endtask

  task automatic clear(input int op_address);
    issue(1'b0, 1'b1, op_address, 0, 0);
  endtask

  task automatic bubble(input int op_address = 0);
    issue(1'b0, 1'b0, op_address, 0, 0);
  endtask

  task automatic idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bubble();
    end
  endtask

  task automatic begin_group(input string name);
    group_name = name;
    group_checks = 0;
    group_errors = 0;
  endtask

  // Drains every address that the group touched, then scores the group
  task automatic end_group(input int addresses [$]);
    foreach (addresses[index]) begin
      clear(addresses[index]);
    end
    idle(4);
    if (group_errors == 0 && group_checks > 0) begin
      groups_passed++;
      $display("PASS %s (%0d checks)", group_name, group_checks);
    end else begin
      groups_failed++;
      $display("FAIL %s (%0d checks, %0d wrong)", group_name, group_checks, group_errors);
    end
  endtask

  localparam int A = 37;
  localparam int B = 38;
  localparam int C = 293;

  // The top addresses, and partners that differ from them in bit 9 alone
  localparam int TOP = 1023;
  localparam int BELOW_TOP = 1022;
  localparam int TOP_PARTNER = 511;
  localparam int HALF = 512;
  localparam int HALF_PARTNER = 0;

  initial begin
    groups_passed = 0;
    groups_failed = 0;
    group_name = "reset";
    group_checks = 0;
    group_errors = 0;
    rst_n = 1'b0;
    address = '0;
    weight = '0;
    value = '0;
    accumulate = 1'b0;
    drain = 1'b0;
    for (int index = 0; index < 2; index++) begin
      expect_word_valid[index] = 1'b0;
      expect_word[index] = '0;
    end
    for (int index = 0; index < 3; index++) begin
      expect_overflow[index] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Clear sweep, since the SRAM holds no known data before it
    for (int index = 0; index < WORDS; index++) begin
      issue(1'b0, 1'b1, index, 0, 0, 1'b0);
    end
    for (int index = 0; index < WORDS; index++) begin
      model[index] = '0;
    end
    idle(4);

    begin_group("back-to-back a a a a");
    pixel(A, 10, 1000);
    pixel(A, 20, 2000);
    pixel(A, 30, 3000);
    pixel(A, 40, 4000);
    end_group('{A});

    begin_group("alternating a b a c a");
    pixel(A, 1, 100);
    pixel(B, 2, 200);
    pixel(A, 3, 300);
    pixel(C, 4, 400);
    pixel(A, 5, 500);
    end_group('{A, B, C});

    begin_group("three apart a b c a");
    pixel(A, 7, 700);
    pixel(B, 8, 800);
    pixel(C, 9, 900);
    pixel(A, 11, 1100);
    end_group('{A, B, C});

    begin_group("clear then hit next cycle");
    pixel(A, 12, 1200);
    pixel(A, 13, 1300);
    clear(A);
    pixel(A, 14, 1400);
    pixel(A, 15, 1500);
    end_group('{A});

    begin_group("clear then hit two cycles later");
    pixel(A, 16, 1600);
    clear(A);
    pixel(B, 17, 1700);
    pixel(A, 18, 1800);
    end_group('{A, B});

    begin_group("clear then hit three cycles later");
    pixel(A, 19, 1900);
    clear(A);
    bubble();
    bubble();
    pixel(A, 20, 2000);
    end_group('{A});

    begin_group("drain right after hits");
    pixel(A, 21, 2100);
    pixel(B, 22, 2200);
    clear(A);
    clear(B);
    pixel(A, 23, 2300);
    clear(A);
    end_group('{A, B});

    begin_group("value sum saturates");
    for (int op = 0; op < 20; op++) begin
      pixel(A, 1, 262143);
    end
    end_group('{A});

    begin_group("weight sum saturates");
    for (int op = 0; op < 20; op++) begin
      pixel(B, 63, 5);
    end
    end_group('{B});

    begin_group("both sums saturate, with gaps");
    for (int op = 0; op < 20; op++) begin
      pixel(C, 63, 257985);
      if (op % 3 == 0) begin
        bubble();
      end
    end
    end_group('{C});

    begin_group("w = 0 ops write nothing");
    pixel(A, 5, 50);
    pixel(A, 0, 77777);
    pixel(A, 6, 60);
    pixel(A, 0, 88888);
    pixel(A, 0, 99999);
    pixel(A, 7, 70);
    end_group('{A});

    // The kept writes of a are older than two edges here, and the array is
    // changed behind the accumulator's back, so a stale forward shows.
    begin_group("no forward older than two edges");
    pixel(A, 9, 900);
    pixel(A, 9, 900);
    bubble(A);
    bubble(A);
    bubble(A);
    bubble(A);
    model[A] = {10'd100, 22'd100000};
    u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[A] = model[A];
    pixel(A, 1, 1);
    pixel(B, 1, 1);
    pixel(C, 1, 1);
    bubble(C);
    bubble(C);
    bubble(C);
    bubble(C);
    model[C] = {10'd200, 22'd200000};
    u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[C] = model[C];
    pixel(C, 2, 2);
    end_group('{A, B, C});

    begin_group("top address back-to-back");
    pixel(TOP, 10, 1000);
    pixel(TOP, 20, 2000);
    pixel(TOP, 30, 3000);
    pixel(TOP, 40, 4000);
    end_group('{TOP});

    begin_group("top addresses alternating");
    pixel(TOP, 1, 100);
    pixel(BELOW_TOP, 2, 200);
    pixel(TOP, 3, 300);
    pixel(BELOW_TOP, 4, 400);
    pixel(TOP, 5, 500);
    pixel(HALF, 6, 600);
    pixel(TOP, 7, 700);
    end_group('{TOP, BELOW_TOP, HALF});

    // A compare that missed bit 9 would forward one partner's sum to the other
    begin_group("no forward between addresses that differ in bit 9");
    pixel(TOP, 11, 1100);
    pixel(TOP_PARTNER, 12, 1200);
    pixel(TOP, 13, 1300);
    pixel(TOP_PARTNER, 14, 1400);
    pixel(TOP_PARTNER, 15, 1500);
    pixel(TOP, 16, 1600);
    pixel(HALF, 17, 1700);
    pixel(HALF_PARTNER, 18, 1800);
    pixel(HALF, 19, 1900);
    bubble();
    pixel(HALF_PARTNER, 20, 2000);
    end_group('{TOP, TOP_PARTNER, HALF, HALF_PARTNER});

    begin_group("top address cleared, then hit one to three cycles later");
    pixel(TOP, 21, 2100);
    clear(TOP);
    pixel(TOP, 22, 2200);
    clear(TOP);
    pixel(TOP_PARTNER, 23, 2300);
    pixel(TOP, 24, 2400);
    clear(TOP);
    bubble(TOP);
    bubble(TOP);
    pixel(TOP, 25, 2500);
    end_group('{TOP, TOP_PARTNER});

    begin_group("no forward older than two edges at the top address");
    pixel(TOP, 9, 900);
    pixel(TOP, 9, 900);
    bubble(TOP);
    bubble(TOP);
    bubble(TOP);
    bubble(TOP);
    model[TOP] = {10'd300, 22'd300000};
    u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[TOP] = model[TOP];
    pixel(TOP, 3, 3);
    end_group('{TOP});

    // A distinct sum in every cell, then a drain of all of them, so that an
    // address bit that is lost or stuck shows as a wrong word
    begin_group("every address written and drained");
    for (int index = 0; index < WORDS; index++) begin
      pixel(index, 1 + index % 63, 3 * index + 1);
    end
    for (int index = WORDS - 1; index >= 0; index--) begin
      pixel(index, 1 + index / 17 % 63, index);
    end
    for (int index = 0; index < WORDS; index++) begin
      clear(index);
    end
    end_group('{0});

    begin_group("random ops on the top and bit 9 partner addresses");
    for (int op = 0; op < 4000; op++) begin
      int choice;
      int target;
      int targets [6];

      targets = '{TOP, BELOW_TOP, TOP_PARTNER, HALF, HALF_PARTNER, 767};
      choice = $urandom_range(0, 9);
      target = targets[$urandom_range(0, 5)];
      if (choice < 6) begin
        pixel(target, $urandom_range(0, 63), $urandom_range(0, 262143));
      end else if (choice < 8) begin
        clear(target);
      end else begin
        bubble();
      end
    end
    end_group('{TOP, BELOW_TOP, TOP_PARTNER, HALF, HALF_PARTNER, 767});

    begin_group("random ops over the whole range");
    for (int op = 0; op < 6000; op++) begin
      int choice;
      int target;

      choice = $urandom_range(0, 9);
      target = $urandom_range(0, WORDS - 1);
      if (choice < 6) begin
        pixel(target, $urandom_range(0, 63), $urandom_range(0, 262143));
      end else if (choice < 8) begin
        clear(target);
      end else begin
        bubble();
      end
    end
    for (int index = 0; index < WORDS; index++) begin
      clear(index);
    end
    end_group('{0});

    begin_group("random ops on four addresses");
    for (int op = 0; op < 4000; op++) begin
      int choice;
      int target;

      choice = $urandom_range(0, 9);
      target = $urandom_range(0, 3) * 129;
      if (choice < 6) begin
        pixel(target, $urandom_range(0, 63), $urandom_range(0, 262143));
      end else if (choice < 8) begin
        clear(target);
      end else begin
        bubble();
      end
    end
    end_group('{0, 129, 258, 387});

    $display("bank_acc: %0d groups passed, %0d failed", groups_passed, groups_failed);
    $display("%0d passed, %0d failed", groups_passed, groups_failed);
    $finish;
  end

endmodule
