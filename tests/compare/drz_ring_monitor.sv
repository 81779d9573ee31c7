// Ring output trace of the testbench's design, run as a second top
`timescale 1ns / 1ps

module drz_ring_monitor;
  longint ring_edge = 0;
  bit     armed = 0;

  always @(posedge drz_tb.dut.clk_ring)
    ring_edge++;

  // Sample mid-cycle, so that the byte launched on the rising edge has
  // settled in a zero-delay netlist. Before the first ring reset the node's
  // outputs are unknown and are not traced.
  always @(negedge drz_tb.dut.clk_ring) begin
    if (drz_tb.dut.rst_ring_n === 1'b0)
      armed = 1;
    if (armed && drz_tb.dut.ring_out_valid !== 1'b0)
      $display("RING %0d %b %h", ring_edge, drz_tb.dut.ring_out_valid, drz_tb.dut.ring_out_data);
  end
endmodule
