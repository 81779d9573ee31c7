// Stack sequencer
//
// We count the accepted beats into headers, pixels, frames and tiles, and turn
// each beat into a command for the four bands. The command register and
// s_axis_tready load on the edge that accepts the beat, so ready falls right
// after a tile's last pixel beat or a framing error. Then 512 drain ops are
// issued, with output at the end of a tile and as a clear after an error or a
// reset, and the sequencer goes back to searching for a tile start.
module drz_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       s_axis_tvalid,
  input  logic       s_axis_tlast,
  input  logic       s_axis_tuser,
  input  logic       tile_start_bit,
  output logic       s_axis_tready,

  input  logic       config_enable,
  input  logic [7:0] config_width,
  input  logic [7:0] config_height,
  input  logic [4:0] config_frames,

  output logic       command_pixel_valid,
  output logic       command_first_column,
  output logic       command_first_row,
  output logic       command_header_valid,
  output logic [2:0] command_header_index,
  output logic       command_drain_valid,
  output logic       command_drain_emit,
  output logic [8:0] command_drain_address,

  output logic       tile_in_progress,
  output logic       framing_error_event,
  output logic       frame_done_event,
  output logic       tile_drained_event
);

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_SWEEP,
    STATE_SEARCH,
    STATE_TILE
  } state_t;

  // The bands leave reset through their own synchronizers, which may release
  // a cycle after ours, so the clear sweep starts a few cycles late.
  localparam logic [8:0] RESET_WAIT_LAST = 9'd3;

  state_t     state;
  logic       sweep_emit;
  logic [8:0] sweep_address;
  logic       expect_header;
  logic [2:0] header_position;
  logic [7:0] column_remaining;
  logic [7:0] row_remaining;
  logic       first_column;
  logic       first_row;
  logic [3:0] frame_remaining;
  logic       ready;

  logic       active_enable;
  logic [7:0] active_width;
  logic [7:0] active_height;
  logic [4:0] active_frames;

  state_t     state_next;
  logic       sweep_emit_next;
  logic [8:0] sweep_address_next;
  logic       expect_header_next;
  logic [2:0] header_position_next;
  logic [7:0] column_remaining_next;
  logic [7:0] row_remaining_next;
  logic       first_column_next;
  logic       first_row_next;
  logic [3:0] frame_remaining_next;
  logic       ready_next;

  logic       pixel_valid_next;
  logic       header_valid_next;
  logic       drain_valid_next;
  logic       framing_error_next;
  logic       frame_done_next;
  logic       tile_drained_next;
  logic       tile_start;

  logic       accept;
  logic       last_column;
  logic       last_row;
  logic       last_pixel;
  logic       last_frame;
  logic       header_error;
  logic       pixel_error;

  assign accept = s_axis_tvalid & ready;
  assign last_column = (column_remaining == 8'd0);
  assign last_row = (row_remaining == 8'd0);
  assign last_pixel = last_column & last_row;
  assign last_frame = (frame_remaining == 4'd0);

  // Framing checks inside a tile
  always_comb begin
    header_error = s_axis_tlast;
    if (header_position == 3'd0) begin
      header_error = header_error | ~s_axis_tuser;
    end else begin
      header_error = header_error | s_axis_tuser;
    end
    if (header_position == 3'd6) begin
      header_error = header_error | tile_start_bit;
    end
  end

  assign pixel_error = s_axis_tuser | (s_axis_tlast ^ last_pixel);

  // Beat and sweep control
  always_comb begin
    state_next = state;
    sweep_emit_next = sweep_emit;
    sweep_address_next = sweep_address;
    expect_header_next = expect_header;
    header_position_next = header_position;
    column_remaining_next = column_remaining;
    row_remaining_next = row_remaining;
    first_column_next = first_column;
    first_row_next = first_row;
    frame_remaining_next = frame_remaining;
    ready_next = ready;
    pixel_valid_next = 1'b0;
    header_valid_next = 1'b0;
    drain_valid_next = 1'b0;
    framing_error_next = 1'b0;
    frame_done_next = 1'b0;
    tile_drained_next = 1'b0;
    tile_start = 1'b0;

    case (state)
      STATE_WAIT: begin
        sweep_address_next = sweep_address + 9'd1;
        if (sweep_address == RESET_WAIT_LAST) begin
          state_next = STATE_SWEEP;
          sweep_emit_next = 1'b0;
          sweep_address_next = 9'd0;
        end
      end

      STATE_SWEEP: begin
        drain_valid_next = 1'b1;
        sweep_address_next = sweep_address + 9'd1;
        if (sweep_address == 9'd511) begin
          state_next = STATE_SEARCH;
          tile_drained_next = sweep_emit;
          ready_next = active_enable;
        end
      end

      STATE_SEARCH: begin
        ready_next = active_enable;
        if (accept) begin
          if (s_axis_tuser) begin
            header_valid_next = 1'b1;
            expect_header_next = 1'b1;
            header_position_next = 3'd1;
          end else if (expect_header) begin
            header_valid_next = 1'b1;
            header_position_next = header_position + 3'd1;
            if (header_position == 3'd6) begin
              expect_header_next = 1'b0;
              if (tile_start_bit) begin
                tile_start = 1'b1;
                state_next = STATE_TILE;
                ready_next = 1'b1;
                column_remaining_next = active_width - 8'd1;
                row_remaining_next = active_height - 8'd1;
                first_column_next = 1'b1;
                first_row_next = 1'b1;
                frame_remaining_next = 4'(active_frames - 5'd1);
              end
            end
          end
        end
      end

      STATE_TILE: begin
        if (accept) begin
          if (expect_header) begin
            if (header_error) begin
              framing_error_next = 1'b1;
            end else begin
              header_valid_next = 1'b1;
              header_position_next = header_position + 3'd1;
              if (header_position == 3'd6) begin
                expect_header_next = 1'b0;
                column_remaining_next = active_width - 8'd1;
                row_remaining_next = active_height - 8'd1;
                first_column_next = 1'b1;
                first_row_next = 1'b1;
              end
            end
          end else begin
            if (pixel_error) begin
              framing_error_next = 1'b1;
            end else begin
              pixel_valid_next = 1'b1;
              first_column_next = last_column;
              first_row_next = first_row & ~last_column;
              if (last_column) begin
                column_remaining_next = active_width - 8'd1;
                row_remaining_next = row_remaining - 8'd1;
              end else begin
                column_remaining_next = column_remaining - 8'd1;
              end
              if (last_pixel) begin
                frame_done_next = 1'b1;
                expect_header_next = 1'b1;
                header_position_next = 3'd0;
                frame_remaining_next = frame_remaining - 4'd1;
                if (last_frame) begin
                  state_next = STATE_SWEEP;
                  sweep_emit_next = 1'b1;
                  sweep_address_next = 9'd0;
                  expect_header_next = 1'b0;
                  ready_next = 1'b0;
                end
              end
            end
          end

          // Abort: clear the bands and search again
          if (framing_error_next) begin
            state_next = STATE_SWEEP;
            sweep_emit_next = 1'b0;
            sweep_address_next = 9'd0;
            expect_header_next = 1'b0;
            ready_next = 1'b0;
          end
        end
      end
    endcase
  end

  // Sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      sweep_emit <= 1'b0;
      sweep_address <= 9'd0;
      expect_header <= 1'b0;
      header_position <= 3'd0;
      column_remaining <= 8'd0;
      row_remaining <= 8'd0;
      first_column <= 1'b0;
      first_row <= 1'b0;
      frame_remaining <= 4'd0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      sweep_emit <= sweep_emit_next;
      sweep_address <= sweep_address_next;
      expect_header <= expect_header_next;
      header_position <= header_position_next;
      column_remaining <= column_remaining_next;
      row_remaining <= row_remaining_next;
      first_column <= first_column_next;
      first_row <= first_row_next;
      frame_remaining <= frame_remaining_next;
      ready <= ready_next;
    end
  end

  // Active configuration
  // A tile keeps the configuration that it started with. The copy also holds
  // on the edge that starts a tile, because the counters load from it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b1;
      active_width <= 8'd34;
      active_height <= 8'd18;
      active_frames <= 5'd16;
    end else if ((state != STATE_TILE) && !tile_start) begin
      active_enable <= config_enable;
      active_width <= config_width;
      active_height <= config_height;
      active_frames <= config_frames;
    end
  end

  // Command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pixel_valid <= 1'b0;
      command_first_column <= 1'b0;
      command_first_row <= 1'b0;
      command_header_valid <= 1'b0;
      command_header_index <= 3'd0;
      command_drain_valid <= 1'b0;
      command_drain_emit <= 1'b0;
      command_drain_address <= 9'd0;
    end else begin
      command_pixel_valid <= pixel_valid_next;
      command_first_column <= first_column;
      command_first_row <= first_row;
      command_header_valid <= header_valid_next;
      command_header_index <= s_axis_tuser ? 3'd0 : header_position;
      command_drain_valid <= drain_valid_next;
      command_drain_emit <= sweep_emit;
      command_drain_address <= sweep_address;
    end
  end

  // Events for the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_event <= 1'b0;
      frame_done_event <= 1'b0;
      tile_drained_event <= 1'b0;
    end else begin
      framing_error_event <= framing_error_next;
      frame_done_event <= frame_done_next;
      tile_drained_event <= tile_drained_next;
    end
  end

  assign s_axis_tready = ready;
  assign tile_in_progress = (state == STATE_TILE);

endmodule
