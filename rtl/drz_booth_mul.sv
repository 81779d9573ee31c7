// Radix-4 Booth multiplier for unsigned operands, after "Approximate signed
// multipliers for multiply-accumulate circuits", section 2.1.
//
// Both operands are zero-extended by one bit and treated as two's complement.
// The multiplier is recoded into digits of -2..2 that select partial products
// of the multiplicand. The rows, their sign factors and one constant row go
// through a Wallace tree of 3:2 counters and a single carry-propagate adder.
// The constant row also carries ADDEND, and the product is exact modulo
// 2^PRODUCT_WIDTH.
module drz_booth_mul #(
  parameter int MULTIPLIER_WIDTH = 6,
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int PRODUCT_WIDTH = MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH,
  parameter int ADDEND = 0
) (
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [PRODUCT_WIDTH-1:0]      product
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2 + 1;
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 2;
  localparam int ROWS = DIGITS + 1;

  // Row counts of the reduction tree
  function automatic int rows_entering(int stage);
    int count;
    count = ROWS;
    for (int step = 0; step < stage; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_stages();
    int stage;
    stage = 0;
    while (rows_entering(stage) > 2) begin
      stage++;
    end
    return stage;
  endfunction

  function automatic int row_base(int stage);
    int base;
    base = 0;
    for (int step = 0; step < stage; step++) begin
      base += rows_entering(step);
    end
    return base;
  endfunction

  // Every partial product row has its top bit inverted, which adds
  // 2^(PARTIAL_WIDTH-1) to it. The constant takes those additions back.
  function automatic logic [PRODUCT_WIDTH-1:0] correction();
    logic [PRODUCT_WIDTH-1:0] sum;
    sum = PRODUCT_WIDTH'(ADDEND);
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (PARTIAL_WIDTH - 1 + 2 * digit < PRODUCT_WIDTH) begin
        sum = sum - (PRODUCT_WIDTH'(1) << (PARTIAL_WIDTH - 1 + 2 * digit));
      end
    end
    return sum;
  endfunction

  localparam int STAGES = tree_stages();
  localparam int FINAL_BASE = row_base(STAGES);
  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = correction();

  // Recoding
  logic [2*DIGITS:0]           recoded_bits;
  logic [MULTIPLICAND_WIDTH:0] extended_multiplicand;
  logic [DIGITS-1:0]           select_one;
  logic [DIGITS-1:0]           select_two;
  logic [DIGITS-1:0]           negative;
  logic [PRODUCT_WIDTH-1:0]    tree [FINAL_BASE + 2];

  assign recoded_bits = {{(2 * DIGITS - MULTIPLIER_WIDTH){1'b0}}, multiplier, 1'b0};
  assign extended_multiplicand = {1'b0, multiplicand};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic upper;
    logic middle;
    logic lower;

    assign upper = recoded_bits[2*digit+2];
    assign middle = recoded_bits[2*digit+1];
    assign lower = recoded_bits[2*digit];
    assign select_one[digit] = middle ^ lower;
    assign select_two[digit] = (upper ^ middle) & ~(middle ^ lower);

    // The triple 111 is a zero digit, so its sign is dropped to keep the
    // row at zero rather than all ones.
    assign negative[digit] = upper & (select_one[digit] | select_two[digit]);

    // Partial product row, shifted into place. Its top bit is inverted, and
    // the sign factor of the row below sits two columns under its first bit.
    for (genvar column = 0; column < PRODUCT_WIDTH; column++) begin : g_column
      localparam int OFFSET = column - 2 * digit;

      if (OFFSET >= 0 && OFFSET < PARTIAL_WIDTH) begin : g_partial
        logic single;
        logic double;
        logic selected;

        if (OFFSET <= MULTIPLICAND_WIDTH) begin : g_single
          assign single = extended_multiplicand[OFFSET];
        end else begin : g_single_extension
          assign single = 1'b0;
        end

        if (OFFSET == 0) begin : g_double_zero
          assign double = 1'b0;
        end else begin : g_double
          assign double = extended_multiplicand[OFFSET-1];
        end

        assign selected = negative[digit] ^ ((select_one[digit] & single) | (select_two[digit] & double));

        if (OFFSET == PARTIAL_WIDTH - 1) begin : g_inverted
          assign tree[digit][column] = ~selected;
        end else begin : g_plain
          assign tree[digit][column] = selected;
        end
      end else if (digit > 0 && OFFSET == -2) begin : g_sign_factor
        assign tree[digit][column] = negative[digit-1];
      end else begin : g_empty
        assign tree[digit][column] = 1'b0;
      end
    end
  end

  // The top digit is never negative, because its upper bit is the zero
  // extension, so the last row holds the constant alone.
  assign tree[DIGITS] = CORRECTION;

  // Wallace tree of 3:2 counters
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int IN_BASE = row_base(stage);
    localparam int IN_ROWS = rows_entering(stage);
    localparam int OUT_BASE = row_base(stage + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [PRODUCT_WIDTH-1:0] first;
      logic [PRODUCT_WIDTH-1:0] second;
      logic [PRODUCT_WIDTH-1:0] third;
      logic [PRODUCT_WIDTH-2:0] majority;

      assign first = tree[IN_BASE+3*group];
      assign second = tree[IN_BASE+3*group+1];
      assign third = tree[IN_BASE+3*group+2];
      assign majority = (first[PRODUCT_WIDTH-2:0] & second[PRODUCT_WIDTH-2:0])
                      | (first[PRODUCT_WIDTH-2:0] & third[PRODUCT_WIDTH-2:0])
                      | (second[PRODUCT_WIDTH-2:0] & third[PRODUCT_WIDTH-2:0]);
      assign tree[OUT_BASE+2*group] = first ^ second ^ third;
      assign tree[OUT_BASE+2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign tree[OUT_BASE+2*GROUPS+rest-3*GROUPS] = tree[IN_BASE+rest];
    end
  end

  // Carry-propagate adder
  assign product = tree[FINAL_BASE] + tree[FINAL_BASE+1];

endmodule
