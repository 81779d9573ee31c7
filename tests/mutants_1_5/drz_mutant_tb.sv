// The probe testbench with a test_mode window in mid-run, for the mutant runner
`timescale 1ns / 1ps

module drz_mutant_tb;

  drz_mbist_probe_tb probe ();

  // test_mode window
  //
  // With +test_mode_window, test_mode rises at a falling edge of clk once
  // every controller's enable register has been 1 for +test_mode_after
  // edges, and stays high for +test_mode_edges rising edges. On each of
  // them, 1 ns after the edge, every macro's A_BIST_EN and B_BIST_EN must
  // be low while the four enable registers still hold 1. The run then ends
  // here, because the march goes on unseen by the macros and the bench would
  // rightly fail its compare.
  bit  window;
  int  after;
  int  length;
  int  enabled_edges;
  int  window_edges;
  int  low_checks;
  bit  window_done;

  wire [3:0] enable_registers = {
    probe.bench.dut.u_band3.u_mbist.enable, probe.bench.dut.u_band2.u_mbist.enable,
    probe.bench.dut.u_band1.u_mbist.enable, probe.bench.dut.u_band0.u_mbist.enable};

  // A_BIST_EN and B_BIST_EN of the 16 macros, band by band
  wire [31:0] test_enables = {
    probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band3.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band3.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band3.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band3.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band2.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band2.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band2.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band2.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band1.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band1.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band1.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band1.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band0.g_bank[3].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band0.g_bank[2].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band0.g_bank[1].u_bank_acc.u_sram.u_macro.A_BIST_EN,
    probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.B_BIST_EN,
    probe.bench.dut.u_band0.g_bank[0].u_bank_acc.u_sram.u_macro.A_BIST_EN};

  initial begin
    window = $test$plusargs("test_mode_window");
    if (!$value$plusargs("test_mode_after=%d", after))
      after = 2000;
    if (!$value$plusargs("test_mode_edges=%d", length))
      length = 64;
    enabled_edges = 0;
    window_edges = 0;
    low_checks = 0;
    window_done = 0;
  end

  // Edges with every enable register at 1 before the window
  always @(posedge probe.bench.clk) begin
    #1.0;
    if (window && !window_done && probe.bench.test_mode === 1'b0) begin
      if (enable_registers === 4'hf && probe.bench.rst_n === 1'b1)
        enabled_edges++;
      else
        enabled_edges = 0;
    end
  end

  initial begin
    if (window) begin
      wait (enabled_edges >= after);
      if (test_enables !== '1)
        $display("PROBE FAIL test enables %h before the test_mode window, all ones expected", test_enables);
      @(negedge probe.bench.clk);
      force probe.bench.test_mode = 1'b1;
      $display("PROBE test_mode raised at %0.3f ns, %0d edges into the march", $realtime, enabled_edges);
      repeat (length) begin
        @(posedge probe.bench.clk);
        #1.0;
        window_edges++;
        if (enable_registers !== 4'hf)
          $display("PROBE FAIL enable registers %b at edge %0d of the test_mode window, all ones expected",
                   enable_registers, window_edges);
        if (test_enables !== '0)
          $display("PROBE FAIL test enables %h at edge %0d of the test_mode window, with test_mode high",
                   test_enables, window_edges);
        else
          low_checks++;
      end
      window_done = 1;
      if (probe.bench.error_count != 0)
        $display("PROBE FAIL the bench counted %0d errors before the test_mode window ended",
                 probe.bench.error_count);
      else if (low_checks == length)
        $display("PROBE PASS test_mode window: %0d edges, all 32 test enables low on each", length);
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
