// Register file and the core side of the ring handshake
//
// The ring node holds an access in its own registers and raises a request.
// We synchronize the request, act once on each rising edge of it, and raise
// the acknowledge after the write or the read is done. The acknowledge falls
// after the request falls. The history flop of the edge detector resets high,
// so a request that was already high when our reset ended is never acted on.
module drz_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [6:0]  ring_address,
  input  logic [31:0] ring_write_data,
  output logic        ring_acknowledge,
  output logic [31:0] ring_read_data,

  output logic        config_enable,
  output logic [7:0]  config_width,
  output logic [7:0]  config_height,
  output logic [4:0]  config_frames,

  input  logic        tile_in_progress,
  input  logic        framing_error_event,
  input  logic        frame_done_event,
  input  logic        tile_drained_event,
  input  logic [3:0]  overflow_event
);

  localparam logic [31:0] BLOCK_ID = 32'h445A_0001;

  localparam logic [6:0] ADDRESS_ID = 7'd0;
  localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
  localparam logic [6:0] ADDRESS_FRAME_SIZE = 7'd2;
  localparam logic [6:0] ADDRESS_FRAMES = 7'd3;
  localparam logic [6:0] ADDRESS_STATUS = 7'd4;
  localparam logic [6:0] ADDRESS_TILE_COUNT = 7'd5;
  localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'd6;

  // Request synchronizer and edge detector
  // The synchronizer has no reset, so it keeps following the request while
  // the core is in reset.
  logic request_sync;
  logic request_history;
  logic access;

  drz_sync #(
    .HAS_RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= 1'b1;
    end else begin
      request_history <= request_sync;
    end
  end

  assign access = request_sync & ~request_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_acknowledge <= 1'b0;
    end else begin
      ring_acknowledge <= request_sync & (ring_acknowledge | access);
    end
  end

  // Access decode
  logic write_access;
  logic read_access;
  logic config_write;

  assign write_access = access & ring_write;
  assign read_access = access & ~ring_write;
  assign config_write = write_access & ((ring_address == ADDRESS_CONTROL) | (ring_address == ADDRESS_FRAME_SIZE) | (ring_address == ADDRESS_FRAMES));

  // Configuration registers
  logic       config_clk;
  logic [7:0] written_width;
  logic [7:0] written_height;
  logic [4:0] written_frames;

  assign written_width = (ring_write_data[7:0] == 8'd0) ? 8'd1 : ring_write_data[7:0];
  assign written_height = (ring_write_data[15:8] == 8'd0) ? 8'd1 : ring_write_data[15:8];

  always_comb begin
    written_frames = ring_write_data[4:0];
    if (ring_write_data[4:0] == 5'd0) begin
      written_frames = 5'd1;
    end else if (ring_write_data[4:0] > 5'd16) begin
      written_frames = 5'd16;
    end
  end

  // The gate also opens during reset, so that the registers take their reset
  // values even in a simulation that starts with the reset already low.
  drz_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_enable <= 1'b1;
      config_width <= 8'd34;
      config_height <= 8'd18;
      config_frames <= 5'd16;
    end else begin
      if (ring_address == ADDRESS_CONTROL) begin
        config_enable <= ring_write_data[0];
      end
      if (ring_address == ADDRESS_FRAME_SIZE) begin
        config_width <= written_width;
        config_height <= written_height;
      end
      if (ring_address == ADDRESS_FRAMES) begin
        config_frames <= written_frames;
      end
    end
  end

  // Sticky status bits
  // An event in the cycle of a clearing write wins, so the bit stays set.
  logic       framing_error;
  logic [3:0] overflow;
  logic       status_write;

  assign status_write = write_access & (ring_address == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      overflow <= 4'd0;
    end else begin
      framing_error <= (framing_error & ~(status_write & ring_write_data[0])) | framing_error_event;
      overflow <= (overflow & ~({4{status_write}} & ring_write_data[7:4])) | overflow_event;
    end
  end

  // Tile and frame counters
  logic [15:0] tile_count;
  logic [15:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= 16'd0;
      frame_count <= 16'd0;
    end else begin
      if (tile_drained_event) begin
        tile_count <= tile_count + 16'd1;
      end
      if (frame_done_event) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Read data register
  // No reset clears it, so a core reset never changes it while the ring node
  // samples it.
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (ring_address)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_CONTROL:     read_value = {31'd0, config_enable};
      ADDRESS_FRAME_SIZE:  read_value = {16'd0, config_height, config_width};
      ADDRESS_FRAMES:      read_value = {27'd0, config_frames};
      ADDRESS_STATUS:      read_value = {23'd0, tile_in_progress, overflow, 3'd0, framing_error};
      ADDRESS_TILE_COUNT:  read_value = {16'd0, tile_count};
      ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
      default:             read_value = 32'd0;
    endcase
  end

  drz_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_read_data <= read_value;
  end

endmodule
