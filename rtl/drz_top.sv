// Drizzle stacker: four band partitions and the shared logic of the top
module drz_top
  import drz_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  output logic         m_axis_tvalid,
  output logic [255:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Core reset
  logic core_rst_n;

  drz_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Sequencer
  logic       config_enable;
  logic [7:0] config_width;
  logic [7:0] config_height;
  logic [4:0] config_frames;

  logic       command_pixel_valid;
  logic       command_first_column;
  logic       command_first_row;
  logic       command_header_valid;
  logic [2:0] command_header_index;
  logic       command_drain_valid;
  logic       command_drain_emit;
  logic [8:0] command_drain_address;

  logic       tile_in_progress;
  logic       framing_error_event;
  logic       frame_done_event;
  logic       tile_drained_event;

  drz_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .tile_start_bit        (s_axis_tdata[15]),
    .s_axis_tready         (s_axis_tready),
    .config_enable         (config_enable),
    .config_width          (config_width),
    .config_height         (config_height),
    .config_frames         (config_frames),
    .command_pixel_valid   (command_pixel_valid),
    .command_first_column  (command_first_column),
    .command_first_row     (command_first_row),
    .command_header_valid  (command_header_valid),
    .command_header_index  (command_header_index),
    .command_drain_valid   (command_drain_valid),
    .command_drain_emit    (command_drain_emit),
    .command_drain_address (command_drain_address),
    .tile_in_progress      (tile_in_progress),
    .framing_error_event   (framing_error_event),
    .frame_done_event      (frame_done_event),
    .tile_drained_event    (tile_drained_event)
  );

  // Stream input and distribution
  logic [3:0][15:0] band_data;
  logic [3:0]       band_pixel_valid;
  logic [3:0]       band_first_column;
  logic [3:0]       band_first_row;
  logic [3:0]       band_header_valid;
  logic [3:0][2:0]  band_header_index;
  logic [3:0]       band_drain_valid;
  logic [3:0]       band_drain_emit;
  logic [3:0][8:0]  band_drain_address;

  drz_stream_in u_stream_in (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .s_axis_tdata          (s_axis_tdata),
    .command_pixel_valid   (command_pixel_valid),
    .command_first_column  (command_first_column),
    .command_first_row     (command_first_row),
    .command_header_valid  (command_header_valid),
    .command_header_index  (command_header_index),
    .command_drain_valid   (command_drain_valid),
    .command_drain_emit    (command_drain_emit),
    .command_drain_address (command_drain_address),
    .band_data             (band_data),
    .band_pixel_valid      (band_pixel_valid),
    .band_first_column     (band_first_column),
    .band_first_row        (band_first_row),
    .band_header_valid     (band_header_valid),
    .band_header_index     (band_header_index),
    .band_drain_valid      (band_drain_valid),
    .band_drain_emit       (band_drain_emit),
    .band_drain_address    (band_drain_address)
  );

  // Band partitions, north to south
  logic [3:0]       band_valid;
  logic [3:0][63:0] band_pixels;
  logic [3:0][3:0]  band_holes;
  logic [3:0]       band_overflow;

  drz_band u_band0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (band_data[0]),
    .in_pixel_valid   (band_pixel_valid[0]),
    .in_first_column  (band_first_column[0]),
    .in_first_row     (band_first_row[0]),
    .in_header_valid  (band_header_valid[0]),
    .in_header_index  (band_header_index[0]),
    .in_drain_valid   (band_drain_valid[0]),
    .in_drain_emit    (band_drain_emit[0]),
    .in_drain_address (band_drain_address[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 +: BAND_CHAINS]),
    .out_valid        (band_valid[0]),
    .out_pixels       (band_pixels[0]),
    .out_holes        (band_holes[0]),
    .out_overflow     (band_overflow[0]),
    .scan_out         (scan_out[0 +: BAND_CHAINS])
  );

  drz_band u_band1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (band_data[1]),
    .in_pixel_valid   (band_pixel_valid[1]),
    .in_first_column  (band_first_column[1]),
    .in_first_row     (band_first_row[1]),
    .in_header_valid  (band_header_valid[1]),
    .in_header_index  (band_header_index[1]),
    .in_drain_valid   (band_drain_valid[1]),
    .in_drain_emit    (band_drain_emit[1]),
    .in_drain_address (band_drain_address[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[BAND_CHAINS +: BAND_CHAINS]),
    .out_valid        (band_valid[1]),
    .out_pixels       (band_pixels[1]),
    .out_holes        (band_holes[1]),
    .out_overflow     (band_overflow[1]),
    .scan_out         (scan_out[BAND_CHAINS +: BAND_CHAINS])
  );

  drz_band u_band2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (band_data[2]),
    .in_pixel_valid   (band_pixel_valid[2]),
    .in_first_column  (band_first_column[2]),
    .in_first_row     (band_first_row[2]),
    .in_header_valid  (band_header_valid[2]),
    .in_header_index  (band_header_index[2]),
    .in_drain_valid   (band_drain_valid[2]),
    .in_drain_emit    (band_drain_emit[2]),
    .in_drain_address (band_drain_address[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*BAND_CHAINS +: BAND_CHAINS]),
    .out_valid        (band_valid[2]),
    .out_pixels       (band_pixels[2]),
    .out_holes        (band_holes[2]),
    .out_overflow     (band_overflow[2]),
    .scan_out         (scan_out[2*BAND_CHAINS +: BAND_CHAINS])
  );

  drz_band u_band3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (band_data[3]),
    .in_pixel_valid   (band_pixel_valid[3]),
    .in_first_column  (band_first_column[3]),
    .in_first_row     (band_first_row[3]),
    .in_header_valid  (band_header_valid[3]),
    .in_header_index  (band_header_index[3]),
    .in_drain_valid   (band_drain_valid[3]),
    .in_drain_emit    (band_drain_emit[3]),
    .in_drain_address (band_drain_address[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*BAND_CHAINS +: BAND_CHAINS]),
    .out_valid        (band_valid[3]),
    .out_pixels       (band_pixels[3]),
    .out_holes        (band_holes[3]),
    .out_overflow     (band_overflow[3]),
    .scan_out         (scan_out[3*BAND_CHAINS +: BAND_CHAINS])
  );

  // Output registers
  logic [3:0] overflow_event;

  drz_out u_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .band_valid     (band_valid),
    .band_pixels    (band_pixels),
    .band_holes     (band_holes),
    .band_overflow  (band_overflow),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .overflow_event (overflow_event)
  );

  // Register ring
  logic        core_request;
  logic        core_write;
  logic [6:0]  core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  drz_ring_node u_ring_node (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  drz_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_request        (core_request),
    .ring_write          (core_write),
    .ring_address        (core_address),
    .ring_write_data     (core_write_data),
    .ring_acknowledge    (core_acknowledge),
    .ring_read_data      (core_read_data),
    .config_enable       (config_enable),
    .config_width        (config_width),
    .config_height       (config_height),
    .config_frames       (config_frames),
    .tile_in_progress    (tile_in_progress),
    .framing_error_event (framing_error_event),
    .frame_done_event    (frame_done_event),
    .tile_drained_event  (tile_drained_event),
    .overflow_event      (overflow_event)
  );

  // The flow stitches the top's own chains after placement
  assign scan_out[TOP_CHAINS-1:4*BAND_CHAINS] = '0;

endmodule
