// The probe testbench with test_mode raised in mid-run, for the mutant runner
`timescale 1ns / 1ps

module drz_test_mode_tb;

  drz_mbist_probe_tb probe ();

  // test_mode window
  //
  // With +test_mode_window, test_mode rises at a falling edge of clk once
  // every controller's enable register has held 1 for +test_mode_after
  // edges, and stays high for +test_mode_edges rising edges. Meanwhile the
  // enable, write-enable and read-enable registers of all four controllers
  // are forced to 1, so that every gate sees a 1 to block. On each of those
  // edges every macro's A_BIST_EN, B_BIST_EN, A_BIST_MEN and B_BIST_MEN must
  // be low. The run ends there, because the macros leave the march and the
  // bench would rightly fail its compare.
  bit window;
  int after;
  int length;
  int enabled_edges;
  int window_edges;
  int low_edges;
  bit window_done;

  wire [3:0] enable_registers = {
    probe.bench.dut.u_band3.u_mbist.enable, probe.bench.dut.u_band2.u_mbist.enable,
    probe.bench.dut.u_band1.u_mbist.enable, probe.bench.dut.u_band0.u_mbist.enable};

  // Test enables of the 16 macros, four pins each
  logic [63:0] test_pins;

  always_comb begin
    test_pins = {
      probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
      probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
      probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_MEN,
      probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_MEN};
  end

  initial begin
    window = $test$plusargs("test_mode_window");
    if (!$value$plusargs("test_mode_after=%d", after))
      after = 4000;
    if (!$value$plusargs("test_mode_edges=%d", length))
      length = 64;
    enabled_edges = 0;
    window_edges = 0;
    low_edges = 0;
    window_done = 0;
  end

  // Edges with every enable register at 1 before the window
  always @(posedge probe.bench.clk) begin
    #1.0;
    if (window && !window_done && probe.bench.test_mode === 1'b0) begin
      if (enable_registers === 4'hF && probe.bench.rst_n === 1'b1)
        enabled_edges++;
      else
        enabled_edges = 0;
    end
  end

  // The window, with the controllers' registers held at 1
  task automatic hold_registers();
    force probe.bench.dut.u_band0.u_mbist.enable = 1'b1;
    force probe.bench.dut.u_band1.u_mbist.enable = 1'b1;
    force probe.bench.dut.u_band2.u_mbist.enable = 1'b1;
    force probe.bench.dut.u_band3.u_mbist.enable = 1'b1;
    force probe.bench.dut.u_band0.u_mbist.write_enable = 1'b1;
    force probe.bench.dut.u_band1.u_mbist.write_enable = 1'b1;
    force probe.bench.dut.u_band2.u_mbist.write_enable = 1'b1;
    force probe.bench.dut.u_band3.u_mbist.write_enable = 1'b1;
    force probe.bench.dut.u_band0.u_mbist.read_enable = 1'b1;
    force probe.bench.dut.u_band1.u_mbist.read_enable = 1'b1;
    force probe.bench.dut.u_band2.u_mbist.read_enable = 1'b1;
    force probe.bench.dut.u_band3.u_mbist.read_enable = 1'b1;
  endtask

  initial begin
    if (window) begin
      wait (enabled_edges >= after);
      if ((test_pins & {16{4'b1100}}) !== {16{4'b1100}})
        $display("PROBE FAIL test pins %h before the test_mode window, every A_BIST_EN and B_BIST_EN high expected",
                 test_pins);
      @(negedge probe.bench.clk);
      force probe.bench.test_mode = 1'b1;
      hold_registers();
      $display("PROBE test_mode raised at %0.3f ns, %0d edges into the march", $realtime, enabled_edges);
      repeat (length) begin
        @(posedge probe.bench.clk);
        #1.0;
        window_edges++;
        if (test_pins !== '0)
          $display("PROBE FAIL test pins %h at edge %0d of the test_mode window, all low expected", test_pins,
                   window_edges);
        else
          low_edges++;
      end
      window_done = 1;
      if (probe.bench.error_count != 0)
        $display("PROBE FAIL the bench counted %0d errors before the test_mode window ended",
                 probe.bench.error_count);
      else if (low_edges == length)
        $display("PROBE PASS test_mode window: %0d edges, the 64 test enables and memory enables low on each",
                 length);
      $finish;
    end
  end

  // A run that never reaches the window has no verdict of its own
  final begin
    if (window && !window_done)
      $display("PROBE FAIL the test_mode window was never reached (%0d edges with every enable register at 1)",
               enabled_edges);
  end

endmodule
