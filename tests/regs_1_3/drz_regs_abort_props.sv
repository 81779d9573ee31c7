// ABORT_COUNT of release 1.3, checked on every clk edge, bound into drz_regs
module drz_regs_abort_props (
  input logic        clk,
  input logic        rst_n,
  input logic        framing_error_event,
  input logic [15:0] abort_count
);

  // The previous edge's count and abort. Checks start at the second edge
  // after rst_n or after the start, because the first one has no count
  // before it.
  logic        checking = 1'b0;
  logic [15:0] count_before;
  logic        abort_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    count_before <= abort_count;
    abort_before <= framing_error_event;
  end

  always @(*) begin
    if (!rst_n) begin
      cleared: assert (abort_count == 16'd0);
    end

    if (rst_n && checking) begin
      if (count_before == 16'hFFFF) begin
        never_wraps: assert (abort_count != 16'd0);
      end
      if (abort_before && count_before == 16'hFFFF) begin
        held: assert (abort_count == 16'hFFFF);
      end
      if (abort_before && count_before != 16'hFFFF) begin
        counts_one: assert (abort_count == count_before + 16'd1);
      end
      if (!abort_before) begin
        unchanged: assert (abort_count == count_before);
      end
    end

`ifdef COVER
    // Every case above is reached
    if (rst_n && checking) begin
      held_reached: cover (abort_before && count_before == 16'hFFFF);
      counted_to_limit: cover (abort_before && count_before == 16'hFFFE);
      counted_below: cover (abort_before && count_before == 16'h1234);
      idle_at_limit: cover (!abort_before && count_before == 16'hFFFF);
    end
`endif
  end

endmodule

bind drz_regs drz_regs_abort_props abort_props (
  .clk                 (clk),
  .rst_n               (rst_n),
  .framing_error_event (framing_error_event),
  .abort_count         (abort_count)
);
