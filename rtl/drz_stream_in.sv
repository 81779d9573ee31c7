// Stream input register and the distribution registers of the four bands
module drz_stream_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      s_axis_tdata,

  input  logic             command_pixel_valid,
  input  logic             command_first_column,
  input  logic             command_first_row,
  input  logic             command_header_valid,
  input  logic [2:0]       command_header_index,
  input  logic             command_drain_valid,
  input  logic             command_drain_emit,
  input  logic [8:0]       command_drain_address,

  output logic [3:0][15:0] band_data,
  output logic [3:0]       band_pixel_valid,
  output logic [3:0]       band_first_column,
  output logic [3:0]       band_first_row,
  output logic [3:0]       band_header_valid,
  output logic [3:0][2:0]  band_header_index,
  output logic [3:0]       band_drain_valid,
  output logic [3:0]       band_drain_emit,
  output logic [3:0][8:0]  band_drain_address
);

  // Input register at the west pins
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
  end

  // Distribution registers, one group beside each partition
  for (genvar band = 0; band < 4; band++) begin : g_band
    logic [15:0] data;
    logic        pixel_valid;
    logic        first_column;
    logic        first_row;
    logic        header_valid;
    logic [2:0]  header_index;
    logic        drain_valid;
    logic        drain_emit;
    logic [8:0]  drain_address;

    always_ff @(posedge clk) begin
      data <= input_data[16*band +: 16];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_valid <= 1'b0;
        first_column <= 1'b0;
        first_row <= 1'b0;
        header_valid <= 1'b0;
        header_index <= 3'd0;
        drain_valid <= 1'b0;
        drain_emit <= 1'b0;
        drain_address <= 9'd0;
      end else begin
        pixel_valid <= command_pixel_valid;
        first_column <= command_first_column;
        first_row <= command_first_row;
        header_valid <= command_header_valid;
        header_index <= command_header_index;
        drain_valid <= command_drain_valid;
        drain_emit <= command_drain_emit;
        drain_address <= command_drain_address;
      end
    end

    assign band_data[band] = data;
    assign band_pixel_valid[band] = pixel_valid;
    assign band_first_column[band] = first_column;
    assign band_first_row[band] = first_row;
    assign band_header_valid[band] = header_valid;
    assign band_header_index[band] = header_index;
    assign band_drain_valid[band] = drain_valid;
    assign band_drain_emit[band] = drain_emit;
    assign band_drain_address[band] = drain_address;
  end

endmodule
