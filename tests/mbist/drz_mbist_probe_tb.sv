// The testbench with probes inside the design, for the project's own self-test runs
`timescale 1ns / 1ps

module drz_mbist_probe_tb;

  drz_tb bench ();

  // Each probe samples, 1 ns after a rising edge, what that edge loaded,
  // before the bench changes anything at the falling edge
  longint edges;
  longint last_issue_edge;
  longint take_edge;
  longint begin_edge;
  longint bands_done_edge;
  longint ready_edge;
  bit     busy_before;
  bit     done_before;
  bit     begun;
  bit     bands_done_before;
  bit     take_in_sweep;
  int     expected_cycles;
  int     start_in_march;
  longint forced_start_edge;

  initial begin
    if (!$value$plusargs("mbist_expected_cycles=%d", expected_cycles))
      expected_cycles = 0;
    // A start into partition 1 alone, this many edges after the run
    // begins, which its controller must ignore while it marches
    if (!$value$plusargs("mbist_start_in_march=%d", start_in_march))
      start_in_march = 0;
    forced_start_edge = -1;
    edges = 0;
    last_issue_edge = -1000;
    take_edge = -1;
    begin_edge = -1;
    bands_done_edge = -1;
    ready_edge = -1;
    busy_before = 0;
    done_before = 0;
    begun = 0;
    bands_done_before = 0;
    take_in_sweep = 0;
  end

  always @(posedge bench.clk) begin
    edges++;
    #1.0;
    if (bench.rst_n === 1'b1) begin
      if (bench.dut.u_sequencer.command_drain_valid === 1'b1)
        last_issue_edge = edges;

      // Take, begin and done of a run. The drain's last issue is known once
      // the run begins, so the take is placed against it then.
      if (bench.dut.u_regs.mbist_busy === 1'b1 && !busy_before) begin
        take_edge = edges;
        take_in_sweep = bench.dut.u_sequencer.sweep_running === 1'b1;
      end
      if ((|bench.dut.band_mbist_start) === 1'b1 && !begun) begin
        begin_edge = edges;
        begun = 1;
        if (take_in_sweep)
          $display("PROBE take %0d edges after the last drain issue, in a sweep", take_edge - last_issue_edge);
        else
          $display("PROBE take %0d edges after the last drain issue", take_edge - last_issue_edge);
        $display("PROBE begin %0d edges after the take, %0d after the last drain issue", edges - take_edge,
                 edges - last_issue_edge);
        if (edges - last_issue_edge < 19)
          $display("PROBE FAIL the run began with a drain op in flight, %0d edges after its issue",
                   edges - last_issue_edge);
        if (bench.m_axis_tvalid !== 1'b0)
          $display("PROBE FAIL the run began with m_axis_tvalid high");
        if (bench.dut.u_sequencer.sweep_running !== 1'b0)
          $display("PROBE FAIL the run began in a sweep");
      end
      if ((&bench.dut.band_mbist_done) === 1'b1 && begun && !bands_done_before)
        bands_done_edge = edges;
      bands_done_before = (&bench.dut.band_mbist_done) === 1'b1 && begun;
      if (begun && bench.s_axis_tready === 1'b1 && ready_edge < begin_edge)
        ready_edge = edges;
      if (bench.dut.u_regs.mbist_done === 1'b1 && !done_before && begun) begin
        $display("PROBE figure %0d", edges - begin_edge);
        if (expected_cycles != 0 && edges - begin_edge != expected_cycles)
          $display("PROBE FAIL a run of %0d cycles, expected %0d", edges - begin_edge, expected_cycles);
        if (ready_edge > begin_edge)
          $display("PROBE s_axis_tready rose %0d edges after done", ready_edge - edges);
        $display("PROBE march %0d, closing sweep %0d", bands_done_edge - begin_edge, edges - bands_done_edge);
        begun = 0;
      end

      // The four partitions run in step, so their done flags are equal on
      // every edge
      if (bench.dut.band_mbist_done !== 4'b0000 && bench.dut.band_mbist_done !== 4'b1111)
        $display("PROBE FAIL partition done flags %b at edge %0d", bench.dut.band_mbist_done, edges);

      // A start pulse of one edge at partition 1's port in mid-march: forced
      // after an edge, taken by the partition's input register on the next
      // and released after it
      if (forced_start_edge >= 0 && edges == forced_start_edge + 1) begin
        release bench.dut.band_mbist_start;
        if (bench.dut.u_band1.mbist_start !== 1'b1 || bench.dut.u_band1.u_mbist.marching !== 1'b1)
          $display("PROBE FAIL the start did not reach partition 1's controller in mid-march");
      end
      if (begun && start_in_march != 0 && edges - begin_edge == start_in_march) begin
        if (bands_done_edge > begin_edge)
          $display("PROBE FAIL the start in mid-march came after the march had ended");
        force bench.dut.band_mbist_start = 4'b0010;
        forced_start_edge = edges;
        $display("PROBE start into partition 1 after edge %0d, %0d edges into the run", edges, start_in_march);
      end

      // Ports while a run lasts
      if (begun && bench.m_axis_tvalid !== 1'b0)
        $display("PROBE FAIL m_axis_tvalid high at edge %0d, %0d edges into a run", edges, edges - begin_edge);
      if (bench.dut.u_regs.mbist_busy === 1'b1 && bench.s_axis_tready !== 1'b0)
        $display("PROBE FAIL s_axis_tready high at edge %0d while busy", edges);

      busy_before = bench.dut.u_regs.mbist_busy === 1'b1;
      done_before = bench.dut.u_regs.mbist_done === 1'b1;
    end
  end

  // Where rst_n met the run
  always @(negedge bench.rst_n) begin
    if (begun && bands_done_edge > begin_edge)
      $display("PROBE reset %0d edges into the run, in its closing sweep", edges - begin_edge);
    else if (begun)
      $display("PROBE reset %0d edges into the run", edges - begin_edge);
    else if (busy_before)
      $display("PROBE reset after the take, before the run began");
    else
      $display("PROBE reset with no run");
    begun = 0;
    busy_before = 0;
    done_before = 0;
    bands_done_before = 0;
    bands_done_edge = -1;
  end

endmodule
