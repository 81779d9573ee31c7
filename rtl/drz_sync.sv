// Two-flop synchronizer for one level signal
module drz_sync #(
  parameter bit HAS_RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stages <= {2{RESET_VALUE}};
      end else begin
        stages <= {stages[0], d};
      end
    end
  end else begin : g_free
    // Runs through the reset of its domain, so rst_n is not used
    always_ff @(posedge clk) begin
      stages <= {stages[0], d};
    end
  end

  assign q = stages[1];

endmodule
