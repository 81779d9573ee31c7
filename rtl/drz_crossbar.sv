// Crossbar from footprint cells to the four parity banks
module drz_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cell_pixel_valid,
  input  logic             cell_drain_valid,
  input  logic             cell_drain_emit,
  input  logic [3:0][5:0]  cell_weight,
  input  logic [3:0][17:0] cell_value,
  input  logic [5:0]       tile_column,
  input  logic [4:0]       tile_row,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][5:0]  bank_weight,
  output logic [3:0][17:0] bank_value,
  output logic [3:0]       bank_accumulate,
  output logic             drain_valid,
  output logic             drain_emit
);

  // Even banks take the cell one step on when the footprint starts odd
  logic [4:0] even_column;
  logic [3:0] even_row;

  assign even_column = tile_column[5:1] + 5'(tile_column[0]);
  assign even_row = tile_row[4:1] + 4'(tile_row[0]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int ODD_COLUMN = bank % 2;
    localparam int ODD_ROW = bank / 2;

    logic [1:0] source;
    logic [4:0] column_address;
    logic [3:0] row_address;

    assign source = {tile_row[0] ^ 1'(ODD_ROW), tile_column[0] ^ 1'(ODD_COLUMN)};
    assign column_address = ODD_COLUMN == 1 ? tile_column[5:1] : even_column;
    assign row_address = ODD_ROW == 1 ? tile_row[4:1] : even_row;

    always_ff @(posedge clk) begin
      bank_address[bank] <= {row_address, column_address};
      bank_weight[bank] <= cell_weight[source];
      bank_value[bank] <= cell_value[source];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_accumulate[bank] <= 1'b0;
      end else begin
        bank_accumulate[bank] <= cell_pixel_valid && cell_weight[source] != 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_emit <= 1'b0;
    end else begin
      drain_valid <= cell_drain_valid;
      drain_emit <= cell_drain_emit;
    end
  end

endmodule
