// Band partition of the drizzle stacker.
//
// Pixels flow from the input register through the coordinate generator, the
// overlap unit and the crossbar into four bank accumulators, which add each
// drop's footprint into the 64x32 tile. A drain op takes the same path to the
// banks, reads and clears one quad, and the four normalizers turn it into
// output pixels.
module drz_band
  import drz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_data,
  input  logic        in_pixel_valid,
  input  logic        in_first_column,
  input  logic        in_first_row,
  input  logic        in_header_valid,
  input  logic [2:0]  in_header_index,
  input  logic        in_drain_valid,
  input  logic        in_drain_emit,
  input  logic [8:0]  in_drain_address,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic        out_valid,
  output logic [63:0] out_pixels,
  output logic [3:0]  out_holes,
  output logic        out_overflow,
  output logic [7:0]  scan_out
);

  logic rst_sync_n;

  drz_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Input register
  logic [15:0] data;
  logic        pixel_valid;
  logic        first_column;
  logic        first_row;
  logic        header_valid;
  logic [2:0]  header_index;
  logic        drain_valid;
  logic        drain_emit;
  logic [8:0]  drain_address;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pixel_valid <= 1'b0;
      header_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      pixel_valid <= in_pixel_valid;
      header_valid <= in_header_valid;
      drain_valid <= in_drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= in_data;
    first_column <= in_first_column;
    first_row <= in_first_row;
    header_index <= in_header_index;
    drain_emit <= in_drain_emit;
    drain_address <= in_drain_address;
  end

  // The top issues at most one op per cycle. The raw reset also disables the
  // check, since a simulation may start with rst_n low before any edge has
  // cleared the synchronizer.
  assert property (@(posedge clk) disable iff (!rst_sync_n || !rst_n)
    !(pixel_valid && header_valid) && !(pixel_valid && drain_valid) && !(header_valid && drain_valid));

  // Coordinate generator
  logic [23:13-FRAC_BITS] drop_x;
  logic [23:13-FRAC_BITS] drop_y;
  logic [5:0]             frame_weight;

  drz_coord_gen u_coord_gen (
    .clk          (clk),
    .scan_en      (scan_en),
    .header_valid (header_valid),
    .header_index (header_index),
    .header_data  (data),
    .pixel_valid  (pixel_valid),
    .first_column (first_column),
    .first_row    (first_row),
    .drop_x       (drop_x),
    .drop_y       (drop_y),
    .frame_weight (frame_weight)
  );

  // Op register beside the coordinates. A drain op carries its address in
  // place of the pixel.
  logic        op_pixel_valid;
  logic        op_drain_valid;
  logic        op_drain_emit;
  logic [12:0] op_sample;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      op_pixel_valid <= 1'b0;
      op_drain_valid <= 1'b0;
      op_drain_emit <= 1'b0;
    end else begin
      op_pixel_valid <= pixel_valid;
      op_drain_valid <= drain_valid;
      op_drain_emit <= drain_valid && drain_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      op_sample <= {4'b0, drain_address};
    end else begin
      op_sample <= data[12:0];
    end
  end

  // Overlap, areas, weights and values
  logic             cell_pixel_valid;
  logic             cell_drain_valid;
  logic             cell_drain_emit;
  logic [3:0][5:0]  cell_weight;
  logic [3:0][17:0] cell_value;
  logic [5:0]       tile_column;
  logic [4:0]       tile_row;

  drz_overlap u_overlap (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .pixel_valid      (op_pixel_valid),
    .drain_valid      (op_drain_valid),
    .drain_emit       (op_drain_emit),
    .sample           (op_sample),
    .x                (drop_x),
    .y                (drop_y),
    .frame_weight     (frame_weight),
    .cell_pixel_valid (cell_pixel_valid),
    .cell_drain_valid (cell_drain_valid),
    .cell_drain_emit  (cell_drain_emit),
    .cell_weight      (cell_weight),
    .cell_value       (cell_value),
    .tile_column      (tile_column),
    .tile_row         (tile_row)
  );

  // Crossbar
  logic [3:0][8:0]  bank_address;
  logic [3:0][5:0]  bank_weight;
  logic [3:0][17:0] bank_value;
  logic [3:0]       bank_accumulate;
  logic             bank_drain;
  logic             bank_emit;

  drz_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .cell_pixel_valid (cell_pixel_valid),
    .cell_drain_valid (cell_drain_valid),
    .cell_drain_emit  (cell_drain_emit),
    .cell_weight      (cell_weight),
    .cell_value       (cell_value),
    .tile_column      (tile_column),
    .tile_row         (tile_row),
    .bank_address     (bank_address),
    .bank_weight      (bank_weight),
    .bank_value       (bank_value),
    .bank_accumulate  (bank_accumulate),
    .drain_valid      (bank_drain),
    .drain_emit       (bank_emit)
  );

  // Emitted drain ops, indexed by the edge that loads them. The last one is
  // out_valid.
  logic [17:9] emit_stage;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      emit_stage <= '0;
    end else begin
      emit_stage <= {emit_stage[16:9], bank_emit};
    end
  end

  assign out_valid = emit_stage[17];

  // The normalizers only clock while an emitted drain op is between the
  // read-data register and the output register
  logic drain_clock;

  drz_clock_gate u_drain_clock_gate (
    .clk         (clk),
    .enable      (|emit_stage[16:10]),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  // Banks and normalizers
  logic [3:0] bank_overflow;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [31:0] drained_word;

    drz_bank_acc u_bank_acc (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .address      (bank_address[bank]),
      .weight       (bank_weight[bank]),
      .value        (bank_value[bank]),
      .accumulate   (bank_accumulate[bank]),
      .drain        (bank_drain),
      .drained_word (drained_word),
      .overflow     (bank_overflow[bank])
    );

    drz_normalizer u_normalizer (
      .clk    (drain_clock),
      .rst_n  (rst_sync_n),
      .word   (drained_word),
      .load   (emit_stage[16]),
      .pixel  (out_pixels[16*bank +: 16]),
      .hole   (out_holes[bank])
    );
  end

  // Overflow, registered at the east edge like every other output
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      out_overflow <= 1'b0;
    end else begin
      out_overflow <= |bank_overflow;
    end
  end

endmodule
