// Drain normalizer: output pixel = min(floor(16 * value / weight), 65535).
//
// A restoring divider produces the 16 quotient bits, one in the first stage
// and three in each of the next five. The first stage also tests
// value[21:12] >= weight, which is exactly the case of a quotient of 2^16 or
// more, and the result then saturates. A weight of zero is a hole and gives
// pixel 0. The output register loads only on load and holds otherwise.
module drz_normalizer
  import drz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word,
  input  logic        load,
  output logic [15:0] pixel,
  output logic        hole
);

  // One restoring step, returning the quotient bit above the new remainder
  function automatic logic [WEIGHT_BITS:0] divide_step(
    input logic [WEIGHT_BITS-1:0] remainder,
    input logic                   dividend_bit,
    input logic [WEIGHT_BITS-1:0] divisor
  );
    logic [WEIGHT_BITS:0]   trial;
    logic [WEIGHT_BITS+1:0] difference;

    trial = {remainder, dividend_bit};
    difference = {1'b0, trial} - {2'b0, divisor};
    if (difference[WEIGHT_BITS+1]) begin
      return {1'b0, trial[WEIGHT_BITS-1:0]};
    end
    return {1'b1, difference[WEIGHT_BITS-1:0]};
  endfunction

  // Three steps, returning three quotient bits above the new remainder
  function automatic logic [WEIGHT_BITS+2:0] divide_three(
    input logic [WEIGHT_BITS-1:0] remainder,
    input logic [2:0]             dividend_bits,
    input logic [WEIGHT_BITS-1:0] divisor
  );
    logic [WEIGHT_BITS:0] first;
    logic [WEIGHT_BITS:0] second;
    logic [WEIGHT_BITS:0] third;

    first = divide_step(remainder, dividend_bits[2], divisor);
    second = divide_step(first[WEIGHT_BITS-1:0], dividend_bits[1], divisor);
    third = divide_step(second[WEIGHT_BITS-1:0], dividend_bits[0], divisor);
    return {first[WEIGHT_BITS], second[WEIGHT_BITS], third[WEIGHT_BITS], third[WEIGHT_BITS-1:0]};
  endfunction

  logic [WEIGHT_BITS-1:0] divisor;
  logic [VALUE_BITS-1:0]  dividend;

  assign divisor = word[31:VALUE_BITS];
  assign dividend = word[VALUE_BITS-1:0];

  // Stage 1: saturation test and quotient bit 15
  logic [WEIGHT_BITS:0]   first_step;
  logic [WEIGHT_BITS-1:0] divisor_1;
  logic [WEIGHT_BITS-1:0] remainder_1;
  logic [10:0]            dividend_1;
  logic                   quotient_1;
  logic                   saturate_1;

  assign first_step = divide_step(dividend[21:12], dividend[11], divisor);

  always_ff @(posedge clk) begin
    divisor_1 <= divisor;
    remainder_1 <= first_step[WEIGHT_BITS-1:0];
    dividend_1 <= dividend[10:0];
    quotient_1 <= first_step[WEIGHT_BITS];
    saturate_1 <= dividend[21:12] >= divisor;
  end

  // Stage 2: quotient bits 14 to 12
  logic [WEIGHT_BITS+2:0] second_steps;
  logic [WEIGHT_BITS-1:0] divisor_2;
  logic [WEIGHT_BITS-1:0] remainder_2;
  logic [7:0]             dividend_2;
  logic [3:0]             quotient_2;
  logic                   saturate_2;

  assign second_steps = divide_three(remainder_1, dividend_1[10:8], divisor_1);

  always_ff @(posedge clk) begin
    divisor_2 <= divisor_1;
    remainder_2 <= second_steps[WEIGHT_BITS-1:0];
    dividend_2 <= dividend_1[7:0];
    quotient_2 <= {quotient_1, second_steps[WEIGHT_BITS+2:WEIGHT_BITS]};
    saturate_2 <= saturate_1;
  end

  // Stage 3: quotient bits 11 to 9
  logic [WEIGHT_BITS+2:0] third_steps;
  logic [WEIGHT_BITS-1:0] divisor_3;
  logic [WEIGHT_BITS-1:0] remainder_3;
  logic [4:0]             dividend_3;
  logic [6:0]             quotient_3;
  logic                   saturate_3;

  assign third_steps = divide_three(remainder_2, dividend_2[7:5], divisor_2);

  always_ff @(posedge clk) begin
    divisor_3 <= divisor_2;
    remainder_3 <= third_steps[WEIGHT_BITS-1:0];
    dividend_3 <= dividend_2[4:0];
    quotient_3 <= {quotient_2, third_steps[WEIGHT_BITS+2:WEIGHT_BITS]};
    saturate_3 <= saturate_2;
  end

  // Stage 4: quotient bits 8 to 6
  logic [WEIGHT_BITS+2:0] fourth_steps;
  logic [WEIGHT_BITS-1:0] divisor_4;
  logic [WEIGHT_BITS-1:0] remainder_4;
  logic [1:0]             dividend_4;
  logic [9:0]             quotient_4;
  logic                   saturate_4;

  assign fourth_steps = divide_three(remainder_3, dividend_3[4:2], divisor_3);

  always_ff @(posedge clk) begin
    divisor_4 <= divisor_3;
    remainder_4 <= fourth_steps[WEIGHT_BITS-1:0];
    dividend_4 <= dividend_3[1:0];
    quotient_4 <= {quotient_3, fourth_steps[WEIGHT_BITS+2:WEIGHT_BITS]};
    saturate_4 <= saturate_3;
  end

  // Stage 5: quotient bits 5 to 3, the first of the four zeros of 16 x value
  logic [WEIGHT_BITS+2:0] fifth_steps;
  logic [WEIGHT_BITS-1:0] divisor_5;
  logic [WEIGHT_BITS-1:0] remainder_5;
  logic [12:0]            quotient_5;
  logic                   saturate_5;

  assign fifth_steps = divide_three(remainder_4, {dividend_4, 1'b0}, divisor_4);

  always_ff @(posedge clk) begin
    divisor_5 <= divisor_4;
    remainder_5 <= fifth_steps[WEIGHT_BITS-1:0];
    quotient_5 <= {quotient_4, fifth_steps[WEIGHT_BITS+2:WEIGHT_BITS]};
    saturate_5 <= saturate_4;
  end

  // Stage 6: quotient bits 2 to 0
  logic [WEIGHT_BITS+2:0] sixth_steps;
  logic [WEIGHT_BITS-1:0] divisor_6;
  logic [15:0]            quotient_6;
  logic                   saturate_6;

  assign sixth_steps = divide_three(remainder_5, 3'b000, divisor_5);

  always_ff @(posedge clk) begin
    divisor_6 <= divisor_5;
    quotient_6 <= {quotient_5, sixth_steps[WEIGHT_BITS+2:WEIGHT_BITS]};
    saturate_6 <= saturate_5;
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
      hole <= 1'b0;
    end else if (load) begin
      hole <= divisor_6 == '0;
      if (divisor_6 == '0) begin
        pixel <= '0;
      end else if (saturate_6) begin
        pixel <= '1;
      end else begin
        pixel <= quotient_6;
      end
    end
  end

endmodule
