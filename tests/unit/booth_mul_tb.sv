// Exhaustive check of drz_booth_mul against the plain product
module booth_mul_tb #(
  parameter int MULTIPLIER_WIDTH = 6,
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int PRODUCT_WIDTH = MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH,
  parameter int ADDEND = 0
);

  localparam int LANE_BITS = MULTIPLIER_WIDTH < 6 ? MULTIPLIER_WIDTH : 6;
  localparam int LANES = 2 ** LANE_BITS;
  localparam int HIGH_VALUES = 2 ** (MULTIPLIER_WIDTH - LANE_BITS);

  logic [MULTIPLIER_WIDTH-1:0]   multiplier [LANES];
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand;
  logic [PRODUCT_WIDTH-1:0]      product [LANES];

  // Lanes cover the low bits of the recoded operand, the loop the rest
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drz_booth_mul #(
      .MULTIPLIER_WIDTH   (MULTIPLIER_WIDTH),
      .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
      .PRODUCT_WIDTH      (PRODUCT_WIDTH),
      .ADDEND             (ADDEND)
    ) u_dut (
      .multiplier   (multiplier[lane]),
      .multiplicand (multiplicand),
      .product      (product[lane])
    );
  end

  int checked;
  int failed;

  initial begin
    checked = 0;
    failed = 0;
    for (longint step = 0; step < longint'(HIGH_VALUES) << MULTIPLICAND_WIDTH; step++) begin
      longint high;
      longint value;

      high = step >> MULTIPLICAND_WIDTH;
      value = step % (longint'(1) << MULTIPLICAND_WIDTH);
      if (value == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          multiplier[lane] = MULTIPLIER_WIDTH'(high * LANES + lane);
        end
      end
      multiplicand = MULTIPLICAND_WIDTH'(value);
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [PRODUCT_WIDTH-1:0] expected;
        expected = PRODUCT_WIDTH'(longint'(multiplier[lane]) * value + longint'(ADDEND));
        checked++;
        if (product[lane] !== expected) begin
          if (failed < 10) begin
            $display("MISMATCH %0d x %0d: got %0d, expected %0d", multiplier[lane], value, product[lane], expected);
          end
          failed++;
        end
      end
    end
    $display("booth_mul %0dx%0d to %0d bits plus %0d: %0d products checked, %0d wrong",
             MULTIPLIER_WIDTH, MULTIPLICAND_WIDTH, PRODUCT_WIDTH, ADDEND, checked, failed);
    if (failed == 0 && longint'(checked) == longint'(1) << (MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH)) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
