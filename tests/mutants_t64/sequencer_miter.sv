// Sequencer miter of the derivative: the clean copy against a mutated one on the same inputs
module drz_sequencer_miter
  import drz_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       s_axis_tvalid,
  input logic       s_axis_tlast,
  input logic       s_axis_tuser,
  input logic       tile_start_bit,
  input logic       config_enable,
  input logic [7:0] config_width,
  input logic [7:0] config_height,
  input logic [4:0] config_frames
);

  logic                          gold_tready;
  logic                          gold_pixel_valid;
  logic                          gold_first_column;
  logic                          gold_first_row;
  logic                          gold_header_valid;
  logic [2:0]                    gold_header_index;
  logic                          gold_drain_valid;
  logic                          gold_drain_emit;
  logic [BANK_ADDRESS_BITS-1:0]  gold_drain_address;
  logic                          gold_tile_in_progress;
  logic                          gold_framing_error;
  logic                          gold_frame_done;
  logic                          gold_tile_drained;

  logic                          gate_tready;
  logic                          gate_pixel_valid;
  logic                          gate_first_column;
  logic                          gate_first_row;
  logic                          gate_header_valid;
  logic [2:0]                    gate_header_index;
  logic                          gate_drain_valid;
  logic                          gate_drain_emit;
  logic [BANK_ADDRESS_BITS-1:0]  gate_drain_address;
  logic                          gate_tile_in_progress;
  logic                          gate_framing_error;
  logic                          gate_frame_done;
  logic                          gate_tile_drained;

  drz_sequencer_gold gold (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .tile_start_bit         (tile_start_bit),
    .s_axis_tready          (gold_tready),
    .config_enable          (config_enable),
    .config_width           (config_width),
    .config_height          (config_height),
    .config_frames          (config_frames),
    .command_pixel_valid    (gold_pixel_valid),
    .command_first_column   (gold_first_column),
    .command_first_row      (gold_first_row),
    .command_header_valid   (gold_header_valid),
    .command_header_index   (gold_header_index),
    .command_drain_valid    (gold_drain_valid),
    .command_drain_emit     (gold_drain_emit),
    .command_drain_address  (gold_drain_address),
    .tile_in_progress       (gold_tile_in_progress),
    .framing_error_event    (gold_framing_error),
    .frame_done_event       (gold_frame_done),
    .tile_drained_event     (gold_tile_drained)
  );

  drz_sequencer_gate gate (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .tile_start_bit         (tile_start_bit),
    .s_axis_tready          (gate_tready),
    .config_enable          (config_enable),
    .config_width           (config_width),
    .config_height          (config_height),
    .config_frames          (config_frames),
    .command_pixel_valid    (gate_pixel_valid),
    .command_first_column   (gate_first_column),
    .command_first_row      (gate_first_row),
    .command_header_valid   (gate_header_valid),
    .command_header_index   (gate_header_index),
    .command_drain_valid    (gate_drain_valid),
    .command_drain_emit     (gate_drain_emit),
    .command_drain_address  (gate_drain_address),
    .tile_in_progress       (gate_tile_in_progress),
    .framing_error_event    (gate_framing_error),
    .frame_done_event       (gate_frame_done),
    .tile_drained_event     (gate_tile_drained)
  );

  // Both copies start in reset, from flops without an initial value. After
  // that first cycle rst_n is free, so resets in mid-run are covered too.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Every output, in every cycle
  always_comb begin
    if (!first_cycle) begin
      tready_equal: assert (gold_tready == gate_tready);
      pixel_valid_equal: assert (gold_pixel_valid == gate_pixel_valid);
      first_column_equal: assert (gold_first_column == gate_first_column);
      first_row_equal: assert (gold_first_row == gate_first_row);
      header_valid_equal: assert (gold_header_valid == gate_header_valid);
      header_index_equal: assert (gold_header_index == gate_header_index);
      drain_valid_equal: assert (gold_drain_valid == gate_drain_valid);
      drain_emit_equal: assert (gold_drain_emit == gate_drain_emit);
      drain_address_equal: assert (gold_drain_address == gate_drain_address);
      tile_in_progress_equal: assert (gold_tile_in_progress == gate_tile_in_progress);
      framing_error_equal: assert (gold_framing_error == gate_framing_error);
      frame_done_equal: assert (gold_frame_done == gate_frame_done);
      tile_drained_equal: assert (gold_tile_drained == gate_tile_drained);
    end
  end

endmodule
