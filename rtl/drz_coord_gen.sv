// Coordinate generator: header parameters and running drop position.
//
// Each header word is loaded into its own parameter register, which only
// clocks on a write of that word. For every pixel we step the running
// position (X, Y) along the row, or start a new row from the row origin,
// which itself steps by the row increments. The first pixel of a frame
// reloads both from the frame origin.
module drz_coord_gen
  import drz_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   header_valid,
  input  logic [2:0]             header_index,
  input  logic [15:0]            header_data,
  input  logic                   pixel_valid,
  input  logic                   first_column,
  input  logic                   first_row,
  output logic [23:13-FRAC_BITS] drop_x,
  output logic [23:13-FRAC_BITS] drop_y,
  output logic [5:0]             frame_weight
);

  localparam int PARAMETERS = 7;

  // Header registers
  logic [PARAMETERS-1:0] header_clock;
  logic [15:0]           origin_x;
  logic [15:0]           origin_y;
  logic [15:0]           column_step_x;
  logic [15:0]           column_step_y;
  logic [15:0]           row_step_x;
  logic [15:0]           row_step_y;
  logic [5:0]            weight;

  for (genvar index = 0; index < PARAMETERS; index++) begin : g_header_gate
    drz_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (header_valid && header_index == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (header_clock[index])
    );
  end

  always_ff @(posedge header_clock[0]) begin
    origin_x <= header_data;
  end

  always_ff @(posedge header_clock[1]) begin
    origin_y <= header_data;
  end

  always_ff @(posedge header_clock[2]) begin
    column_step_x <= header_data;
  end

  always_ff @(posedge header_clock[3]) begin
    column_step_y <= header_data;
  end

  always_ff @(posedge header_clock[4]) begin
    row_step_x <= header_data;
  end

  always_ff @(posedge header_clock[5]) begin
    row_step_y <= header_data;
  end

  always_ff @(posedge header_clock[6]) begin
    weight <= header_data[5:0];
  end

  // Next position
  logic [23:0] x;
  logic [23:0] y;
  logic [23:0] row_x;
  logic [23:0] row_y;
  logic [23:0] next_row_x;
  logic [23:0] next_row_y;
  logic [23:0] next_x;
  logic [23:0] next_y;

  always_comb begin
    if (first_row && first_column) begin
      next_row_x = {{3{origin_x[15]}}, origin_x, 5'b0};
      next_row_y = {{3{origin_y[15]}}, origin_y, 5'b0};
    end else begin
      next_row_x = row_x + {{8{row_step_x[15]}}, row_step_x};
      next_row_y = row_y + {{8{row_step_y[15]}}, row_step_y};
    end

    if (first_column) begin
      next_x = next_row_x;
      next_y = next_row_y;
    end else begin
      next_x = x + {{8{column_step_x[15]}}, column_step_x};
      next_y = y + {{8{column_step_y[15]}}, column_step_y};
    end
  end

  // Position registers
  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      x <= next_x;
      y <= next_y;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && first_column) begin
      row_x <= next_row_x;
      row_y <= next_row_y;
    end
  end

  // The overlap needs the integer part and the top fraction bits only
  assign drop_x = x[23:13-FRAC_BITS];
  assign drop_y = y[23:13-FRAC_BITS];

  // The frame weight travels with the pixel from here on
  always_ff @(posedge clk) begin
    frame_weight <= weight;
  end

endmodule
