// Scan shift through the 36 chains of the drz_top netlist, partitions included
`timescale 1ns/1ps

module drz_top_scan_tb;

  logic         clk;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  drz_scan_shift #(.CHAINS(36)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both resets released, synchronizers bypassed, inputs idle.
  // Both clocks shift at 40 ns, so clk_ring takes the same waveform.
  drz_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
