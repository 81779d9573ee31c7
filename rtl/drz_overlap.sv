// Overlap unit: footprint of a drop on the output grid, and its cell weights.
//
// The drop's lower-left corner splits into an integer cell and a fraction,
// and the fractions give two axis weights per axis. We zero the weight of a
// row or column outside the tile, and both row weights of a bad pixel, so
// those cells get w = 0. Three ranks of Booth multipliers then form the four
// areas, the rounded cell weights and the cell values.
module drz_overlap
  import drz_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pixel_valid,
  input  logic                     drain_valid,
  input  logic                     drain_emit,
  input  logic [12:0]              sample,
  input  logic [23:13-FRAC_BITS]   x,
  input  logic [23:13-FRAC_BITS]   y,
  input  logic [5:0]               frame_weight,
  output logic                     cell_pixel_valid,
  output logic                     cell_drain_valid,
  output logic                     cell_drain_emit,
  output logic [3:0][5:0]          cell_weight,
  output logic [3:0][17:0]         cell_value,
  output logic [5:0]               tile_column,
  output logic [4:0]               tile_row
);

  localparam int AXIS_WIDTH = FRAC_BITS + 1;
  localparam int WEIGHTED_WIDTH = 2 * FRAC_BITS + 6;

  // Op flags, indexed by the edge that loads them
  logic [7:4] pixel_stage;
  logic [7:4] drain_stage;
  logic [7:4] emit_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stage <= '0;
      drain_stage <= '0;
      emit_stage <= '0;
    end else begin
      pixel_stage <= {pixel_stage[6:4], pixel_valid};
      drain_stage <= {drain_stage[6:4], drain_valid};
      emit_stage <= {emit_stage[6:4], drain_emit};
    end
  end

  assign cell_pixel_valid = pixel_stage[7];
  assign cell_drain_valid = drain_stage[7];
  assign cell_drain_emit = emit_stage[7];

  // Integer and fraction split
  logic signed [10:0]      integer_x;
  logic signed [10:0]      integer_y;
  logic [FRAC_BITS-1:0]    fraction_x;
  logic [FRAC_BITS-1:0]    fraction_y;
  logic [1:0]              inside_x;
  logic [1:0]              inside_y;
  logic                    bad_pixel;

  assign integer_x = x[23:13];
  assign integer_y = y[23:13];
  assign fraction_x = x[12 -: FRAC_BITS];
  assign fraction_y = y[12 -: FRAC_BITS];
  assign bad_pixel = sample[12];

  // Clip to the tile, column Xi+q and row Yi+p
  localparam logic signed [10:0] LAST_COLUMN = 11'(TILE_WIDTH - 1);
  localparam logic signed [10:0] LAST_ROW = 11'(TILE_HEIGHT - 1);

  assign inside_x[0] = integer_x >= 11'sd0 && integer_x <= LAST_COLUMN;
  assign inside_x[1] = integer_x >= -11'sd1 && integer_x < LAST_COLUMN;
  assign inside_y[0] = integer_y >= 11'sd0 && integer_y <= LAST_ROW;
  assign inside_y[1] = integer_y >= -11'sd1 && integer_y < LAST_ROW;

  // Axis weights, zero where the cell is clipped. The far weights are the
  // fractions themselves and never reach 2^F, so they are a bit narrower.
  logic [AXIS_WIDTH-1:0] axis_x0;
  logic [FRAC_BITS-1:0]  axis_x1;
  logic [AXIS_WIDTH-1:0] axis_y0;
  logic [FRAC_BITS-1:0]  axis_y1;
  logic [11:0]           pixel_4;
  logic [5:0]            frame_weight_4;
  logic [5:0]            tile_column_4;
  logic [4:0]            tile_row_4;

  always_ff @(posedge clk) begin
    axis_x0 <= inside_x[0] ? AXIS_WIDTH'(2 ** FRAC_BITS) - AXIS_WIDTH'(fraction_x) : '0;
    axis_x1 <= inside_x[1] ? fraction_x : '0;
    axis_y0 <= inside_y[0] && !bad_pixel ? AXIS_WIDTH'(2 ** FRAC_BITS) - AXIS_WIDTH'(fraction_y) : '0;
    axis_y1 <= inside_y[1] && !bad_pixel ? fraction_y : '0;
    pixel_4 <= sample[11:0];
    frame_weight_4 <= frame_weight;
  end

  // A drain op brings its address in the sample and puts it where the
  // crossbar looks for the cell, so all four banks get quad k
  always_ff @(posedge clk) begin
    if (drain_valid) begin
      tile_column_4 <= {sample[4:0], 1'b0};
      tile_row_4 <= {sample[8:5], 1'b0};
    end else begin
      tile_column_4 <= integer_x[5:0];
      tile_row_4 <= integer_y[4:0];
    end
  end

  // Pass-through to the value products
  logic [11:0] pixel_5;
  logic [5:0]  frame_weight_5;
  logic [5:0]  tile_column_5;
  logic [4:0]  tile_row_5;
  logic [11:0] pixel_6;
  logic [5:0]  tile_column_6;
  logic [4:0]  tile_row_6;

  always_ff @(posedge clk) begin
    pixel_5 <= pixel_4;
    frame_weight_5 <= frame_weight_4;
    tile_column_5 <= tile_column_4;
    tile_row_5 <= tile_row_4;
    pixel_6 <= pixel_5;
    tile_column_6 <= tile_column_5;
    tile_row_6 <= tile_row_5;
    tile_column <= tile_column_6;
    tile_row <= tile_row_6;
  end

  // Products of corner 2p+q. Only corner 0 can have the full area 2^2F.
  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    localparam int FAR_ROW = corner / 2;
    localparam int FAR_COLUMN = corner % 2;
    localparam int AREA_WIDTH = corner == 0 ? 2 * FRAC_BITS + 1 : 2 * FRAC_BITS;
    localparam int RECODED_WIDTH = FAR_ROW == 1 || FAR_COLUMN == 1 ? FRAC_BITS : AXIS_WIDTH;
    localparam int SELECTED_WIDTH = FAR_ROW == 1 && FAR_COLUMN == 1 ? FRAC_BITS : AXIS_WIDTH;

    logic [RECODED_WIDTH-1:0]  recoded_axis;
    logic [SELECTED_WIDTH-1:0] selected_axis;
    logic [AREA_WIDTH-1:0]     area_product;
    logic [AREA_WIDTH-1:0]     area;
    logic [WEIGHTED_WIDTH-1:0] weighted;
    logic [5:0]                weight;
    logic [17:0]               value_product;

    // The narrower axis weight is the one recoded
    if (FAR_ROW == 1 && FAR_COLUMN == 1) begin : g_far
      assign recoded_axis = axis_y1;
      assign selected_axis = axis_x1;
    end else if (FAR_ROW == 1) begin : g_far_row
      assign recoded_axis = axis_y1;
      assign selected_axis = axis_x0;
    end else if (FAR_COLUMN == 1) begin : g_far_column
      assign recoded_axis = axis_x1;
      assign selected_axis = axis_y0;
    end else begin : g_near
      assign recoded_axis = axis_y0;
      assign selected_axis = axis_x0;
    end

    // Area
    drz_booth_mul #(
      .MULTIPLIER_WIDTH   (RECODED_WIDTH),
      .MULTIPLICAND_WIDTH (SELECTED_WIDTH),
      .PRODUCT_WIDTH      (AREA_WIDTH)
    ) u_area (
      .multiplier   (recoded_axis),
      .multiplicand (selected_axis),
      .product      (area_product)
    );

    always_ff @(posedge clk) begin
      area <= area_product;
    end

    // Cell weight, rounded to nearest by the multiplier's constant row
    drz_booth_mul #(
      .MULTIPLIER_WIDTH   (6),
      .MULTIPLICAND_WIDTH (AREA_WIDTH),
      .PRODUCT_WIDTH      (WEIGHTED_WIDTH),
      .ADDEND             (2 ** (2 * FRAC_BITS - 1))
    ) u_weight (
      .multiplier   (frame_weight_5),
      .multiplicand (area),
      .product      (weighted)
    );

    always_ff @(posedge clk) begin
      weight <= weighted[WEIGHTED_WIDTH-1 -: 6];
    end

    // Cell value
    drz_booth_mul #(
      .MULTIPLIER_WIDTH   (6),
      .MULTIPLICAND_WIDTH (12)
    ) u_value (
      .multiplier   (weight),
      .multiplicand (pixel_6),
      .product      (value_product)
    );

    always_ff @(posedge clk) begin
      cell_weight[corner] <= weight;
      cell_value[corner] <= value_product;
    end
  end

endmodule
