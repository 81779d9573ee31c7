// Port monitor bound into every bank SRAM, reporting band 0's accesses
`timescale 1ns/1ps

// Bank memory
`ifndef DRZ_SRAM_MASTER
`define DRZ_SRAM_MASTER RM_IHPSG13_2P_512x32_c2_bm_bist
`endif
`ifndef DRZ_SRAM_ADDRESS_BITS
`define DRZ_SRAM_ADDRESS_BITS 9
`endif

module drz_sram_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [`DRZ_SRAM_ADDRESS_BITS-1:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic        B_CLK,
  input logic        B_MEN,
  input logic        B_REN,
  input logic [`DRZ_SRAM_ADDRESS_BITS-1:0] B_ADDR
);

  // The probe is bound by the memory's master name, so we keep only the
  // instances below u_band0, whatever their own names are.
  bit watched;

  initial begin
    string path;
    string mark;
    path = $sformatf("%m");
    mark = ".u_band0.";
    watched = 1'b0;
    for (int position = 0; position + mark.len() <= path.len(); position++) begin
      if (path.substr(position, position + mark.len() - 1) == mark) begin
        watched = 1'b1;
      end
    end
    if (watched) begin
      drz_latency_tb.note_probe(path);
    end
  end

  always @(posedge A_CLK) begin
    if (watched && A_MEN === 1'b1 && A_WEN === 1'b1) begin
      drz_latency_tb.note_write($realtime, A_ADDR, A_DIN);
    end
  end

  always @(posedge B_CLK) begin
    if (watched && B_MEN === 1'b1 && B_REN === 1'b1) begin
      drz_latency_tb.note_read($realtime, B_ADDR);
    end
  end

endmodule

bind `DRZ_SRAM_MASTER drz_sram_probe u_latency_probe (.*);
