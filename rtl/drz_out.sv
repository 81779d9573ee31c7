// Output registers beside the east edge of each partition
module drz_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       band_valid,
  input  logic [3:0][63:0] band_pixels,
  input  logic [3:0][3:0]  band_holes,
  input  logic [3:0]       band_overflow,

  output logic             m_axis_tvalid,
  output logic [255:0]     m_axis_tdata,
  output logic [15:0]      m_axis_tuser,
  output logic [3:0]       overflow_event
);

  // Beat valid
  // Every band gets the same drain ops in the same cycle, so band 0 stands
  // for all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= band_valid[0];
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_band
    // Quad and hole flags, loaded only with a valid beat
    logic        band_clk;
    logic [63:0] quad;
    logic [3:0]  holes;
    logic        overflow;

    // The gate also opens during reset, so that the registers are cleared
    // even in a simulation that starts with the reset already low.
    drz_clock_gate u_gate (
      .clk         (clk),
      .enable      (band_valid[band] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        quad <= 64'd0;
        holes <= 4'd0;
      end else begin
        quad <= band_pixels[band];
        holes <= band_holes[band];
      end
    end

    // Overflow pulse, on its way to the register file
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow <= 1'b0;
      end else begin
        overflow <= band_overflow[band];
      end
    end

    assign m_axis_tdata[64*band +: 64] = quad;
    assign m_axis_tuser[4*band +: 4] = holes;
    assign overflow_event[band] = overflow;
  end

endmodule
