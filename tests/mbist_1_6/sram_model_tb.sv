// March C- of the testbench's SRAM model alone, with faults, orders and pin-rule violations chosen by plusargs
`timescale 1ns / 1ps

module sram_model_tb;

  localparam int WORDS = 1024;
  localparam int MACROS = 3;

  logic        clk = 1'b0;
  logic        functional_enable;
  logic [9:0]  functional_address;
  logic        bist_enable;
  logic        bist_enable_next;
  logic        bist_drop;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [9:0]  read_address;
  wire  [31:0] read_data [MACROS];

  always #4.3475 clk = ~clk;

  // The enable comes from a flop, as in the controller, and bist_drop
  // clears it at once, as rst_n does
  logic bist_enable_flop;

  always @(posedge clk or posedge bist_drop)
    if (bist_drop)
      bist_enable_flop <= 1'b0;
    else
      bist_enable_flop <= bist_enable_next;

  assign bist_enable = bist_enable_flop;

  // Three macros at names as the RTL, a flattened netlist and an escaped
  // one give them: band 2 bank 1, band 0 bank 3, band 3 bank 2
  if (1) begin : u_band2
    for (genvar bank = 1; bank < 2; bank++) begin : g_bank
      sram_model_holder u_holder (
        .clk (clk), .functional_enable (functional_enable), .functional_address (functional_address),
        .bist_enable (bist_enable), .write_enable (write_enable), .write_address (write_address),
        .write_data (write_data), .read_enable (read_enable), .read_address (read_address), .read_data (read_data[0])
      );
    end
  end

  if (1) begin : u_band0
    sram_model_holder \u_g_bank[3].u_bank_acc.u_sram (
      .clk (clk), .functional_enable (functional_enable), .functional_address (functional_address),
      .bist_enable (bist_enable), .write_enable (write_enable), .write_address (write_address),
      .write_data (write_data), .read_enable (read_enable), .read_address (read_address), .read_data (read_data[1])
    );
  end

  sram_model_holder \u_u_band3.g_bank_2_.u_sram (
    .clk (clk), .functional_enable (functional_enable), .functional_address (functional_address),
    .bist_enable (bist_enable), .write_enable (write_enable), .write_address (write_address),
    .write_data (write_data), .read_enable (read_enable), .read_address (read_address), .read_data (read_data[2])
  );

  localparam int MAP_INDEX [MACROS] = '{9, 3, 14};

  string   order;
  string   backgrounds;
  string   phase;
  string   violation;
  int      fault_bank;
  bit      failed [MACROS];
  int      compares;
  int      errors;

  // Each edge's read is compared right after it, when B_DOUT holds its word
  logic        compare_pending;
  logic [31:0] compare_expected;
  logic [9:0]  compare_address;

  task automatic edge_then_compare();
    @(posedge clk);
    #1.0;
    if (compare_pending) begin
      compares++;
      for (int m = 0; m < MACROS; m++)
        if (read_data[m] !== compare_expected && !failed[m]) begin
          failed[m] = 1;
          $display("macro %0d fails at address %0d: read %h, expected %h", MAP_INDEX[m], compare_address,
                   read_data[m], compare_expected);
        end
    end
    compare_pending = 0;
  endtask

  task automatic idle_edge();
    write_enable = 0;
    read_enable = 0;
    edge_then_compare();
  endtask

  task automatic test_write(int address, logic [31:0] data);
    write_enable = 1;
    write_address = address;
    write_data = data;
    read_enable = 0;
    edge_then_compare();
  endtask

  task automatic test_read(int address, logic [31:0] data);
    write_enable = 0;
    read_enable = 1;
    read_address = address;
    compare_pending = 1;
    compare_expected = data;
    compare_address = address;
    edge_then_compare();
  endtask

  // +checker=fixed keeps the odd bits of the checkerboard at one phase for
  // every address, as a controller that ignores the address there would
  function automatic logic [31:0] pattern(int background, int address, bit value);
    logic [31:0] zero;
    zero = background == 0 ? 32'h0000_0000 : address % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
    if (background != 0 && phase == "fixed")
      zero = zero | 32'hAAAA_AAAA;
    return value ? ~zero : zero;
  endfunction

  // One element: read (if read >= 0) then write (if write >= 0) at each address
  task automatic element(int background, bit down, int read, int write);
    for (int n = 0; n < WORDS; n++) begin
      int address;
      address = down ? WORDS - 1 - n : n;
      if (read >= 0)
        test_read(address, pattern(background, address, read));
      if (write >= 0)
        test_write(address, pattern(background, address, write));
    end
  endtask

  task automatic march(int background);
    bit down;
    down = order != "ascending";
    element(background, 0, -1, 0);
    element(background, 0, 0, 1);
    element(background, 0, 1, 0);
    element(background, down, 0, 1);
    element(background, down, 1, 0);
    element(background, 0, 0, -1);
  endtask

  // Pin-rule violations, each of which must stop the run, and a drop of
  // the enable between edges with both memory enables low, as rst_n gives,
  // which must not
  task automatic violate();
    case (violation)
      "before": begin
        write_enable = 1;
        write_address = 7;
        bist_enable_next = 0;
        edge_then_compare();
        write_enable = 0;
        idle_edge();
      end
      "after": begin
        bist_enable_next = 0;
        idle_edge();
        functional_enable = 1;
        idle_edge();
      end
      "functional": begin
        functional_enable = 1;
        idle_edge();
      end
      "low": begin
        bist_enable_next = 0;
        idle_edge();
        idle_edge();
        test_write(7, 32'h1);
      end
      "same_address": begin
        write_enable = 1;
        write_address = 21;
        read_enable = 1;
        read_address = 21;
        edge_then_compare();
      end
      "away": begin
        write_enable = 1;
        write_address = 7;
        @(negedge clk);
        bist_drop = 1;
        #1.0;
        idle_edge();
      end
      "reset_drop": begin
        test_write(7, 32'h1);
        @(negedge clk);
        write_enable = 0;
        bist_drop = 1;
        idle_edge();
        functional_enable = 1;
        functional_address = 7;
        idle_edge();
        functional_enable = 0;
      end
      default: $display("unknown violation %s", violation);
    endcase
  endtask

  initial begin
    functional_enable = 0;
    functional_address = '0;
    bist_enable_next = 0;
    bist_drop = 0;
    write_enable = 0;
    write_address = '0;
    write_data = '0;
    read_enable = 0;
    read_address = '0;
    compare_pending = 0;
    compares = 0;
    errors = 0;
    for (int m = 0; m < MACROS; m++)
      failed[m] = 0;
    if (!$value$plusargs("order=%s", order))
      order = "march";
    if (!$value$plusargs("backgrounds=%s", backgrounds))
      backgrounds = "both";
    if (!$value$plusargs("checker=%s", phase))
      phase = "address";
    if (!$value$plusargs("violate=%s", violation))
      violation = "";
    if (!$value$plusargs("sram_fault_bank=%d", fault_bank))
      fault_bank = -1;
    if (!$test$plusargs("sram_fault="))
      fault_bank = -1;

    // Enable sequence: BIST_EN rises right after an edge with no access,
    // and the first access comes two edges later
    repeat (3)
      idle_edge();
    bist_enable_next = 1;
    idle_edge();
    idle_edge();

    if (violation != "") begin
      violate();
      repeat (3)
        idle_edge();
      $display("violation %s was not seen", violation);
      $display("SRAM MODEL PASS");
      $finish;
    end

    march(0);
    if (backgrounds == "both")
      march(1);
    idle_edge();
    bist_enable_next = 0;
    idle_edge();
    idle_edge();

    for (int m = 0; m < MACROS; m++) begin
      if (failed[m] != (MAP_INDEX[m] == fault_bank)) begin
        errors++;
        $display("macro %0d %s", MAP_INDEX[m], failed[m] ? "failed with no fault planted" : "passed with the fault planted");
      end
    end
    $display("%0d compares, order %s, backgrounds %s, checkerboard phase by %s", compares, order, backgrounds, phase);
    if (errors == 0)
      $display("SRAM MODEL PASS");
    else
      $display("SRAM MODEL FAIL");
    $finish;
  end

endmodule

// The macro with the wrapper's test-port tie-offs
module sram_model_holder (
  input  logic        clk,
  input  logic        functional_enable,
  input  logic [9:0]  functional_address,
  input  logic        bist_enable,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (functional_enable),
    .A_WEN       (functional_enable),
    .A_REN       (1'b0),
    .A_ADDR      (functional_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (write_enable),
    .A_BIST_WEN  (write_enable),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (write_address),
    .A_BIST_DIN  (write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      (10'd0),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (read_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (read_enable),
    .B_BIST_ADDR (read_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
