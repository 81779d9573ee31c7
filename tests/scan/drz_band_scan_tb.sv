// Scan shift through the eight chains of the drz_band netlist
`timescale 1ns/1ps

module drz_band_scan_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       out_valid;
  logic [63:0] out_pixels;
  logic [3:0] out_holes;
  logic       out_overflow;

  drz_scan_shift #(.CHAINS(8)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: reset released, synchronizers bypassed, inputs idle
  drz_band dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .in_data          (16'd0),
    .in_pixel_valid   (1'b0),
    .in_first_column  (1'b0),
    .in_first_row     (1'b0),
    .in_header_valid  (1'b0),
    .in_header_index  (3'd0),
    .in_drain_valid   (1'b0),
    .in_drain_emit    (1'b0),
    .in_drain_address ('0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .out_valid        (out_valid),
    .out_pixels       (out_pixels),
    .out_holes        (out_holes),
    .out_overflow     (out_overflow),
    .scan_out         (scan_out)
  );

endmodule
