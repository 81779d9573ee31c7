// Scan shift driver and checker for every chain of a level
`timescale 1ns/1ps

module drz_scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[index]) begin
      if (CHAIN_LENGTH[index] > longest) begin
        longest = CHAIN_LENGTH[index];
      end
    end
    return longest;
  endfunction

  // The window reaches 32 flops past the longest chain, so that a chain
  // that grew a little is still measured rather than only missed.
  localparam int LONGEST = longest_chain();
  localparam int PATTERN = LONGEST + 64;
  localparam int REACH = LONGEST + 32;
  localparam int CYCLES = PATTERN + REACH;

  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][CYCLES];

  // Every chain gets a pattern of its own, so that two chains that were
  // crossed or swapped show as a missing match, not as a pass.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0123);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // Shift, with inputs changed and outputs sampled in the low phase
  initial begin
    clk = 1'b0;
    scan_in = '0;
    #(PERIOD / 4.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 4.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 4.0);
    end
    check();
    $finish;
  end

  // Length at which the whole pattern leaves the chain, or -1
  function automatic int measured_length(int chain);
    for (int length = 0; length <= REACH; length++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN && match; bit_index++) begin
        match = seen[chain][length + bit_index] === (pattern[chain][bit_index] ^ CHAIN_INVERTED[chain]);
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int misses = 0;
    if (CHAIN_COUNT != CHAINS) begin
      $display("SCAN %0d chains traced for %0d scan ports", CHAIN_COUNT, CHAINS);
      misses++;
    end
    for (int chain = 0; chain < CHAINS && chain < CHAIN_COUNT; chain++) begin
      int length = measured_length(chain);
      if (length == CHAIN_LENGTH[chain]) begin
        $display("SCAN chain %0d length %0d ok", chain, length);
      end else if (length < 0) begin
        $display("SCAN chain %0d length %0d expected, pattern never leaves FAIL", chain, CHAIN_LENGTH[chain]);
        misses++;
      end else begin
        $display("SCAN chain %0d length %0d expected %0d FAIL", chain, length, CHAIN_LENGTH[chain]);
        misses++;
      end
    end
    $display("SCAN %0d chains, %0d cycles, %0d misses", CHAINS, CYCLES, misses);
    if (misses == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
  endtask

endmodule
