// Register ring node
//
// Every byte passes through a pipeline of fixed length and leaves six clk_ring
// cycles after it was sampled. A packet addressed to this node is turned into
// one access, held in registers that no reset clears and handed to the core
// by a four-phase request and acknowledge. Six cycles after the request rises
// we decide the reply from the synchronized acknowledge and from what we saw
// of the core reset, drop the request, and fill in the read data and status
// bits as the packet's bytes leave.
module drz_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        core_request,
  output logic        core_write,
  output logic [6:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [7:0] NODE_ADDRESS = 8'h3A;
  // The input register, these stages and the output register make the
  // six-cycle pass-through
  localparam int MIDDLE_STAGES = 5;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_READ_DATA,
    TAG_STATUS,
    TAG_STATUS_ERROR
  } tag_t;

  // Resets
  logic ring_rst_n;
  logic core_running;
  logic core_in_reset;

  drz_reset_sync u_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // Our view of the core reset. Its assertion is asynchronous, so a pulse of
  // any length holds it for at least one clk_ring edge.
  drz_reset_sync u_core_reset_view (
    .clk        (clk_ring),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_running)
  );

  // Sampled once more, so that every decision sees a value that changes only
  // on a clk_ring edge
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= ~core_running;
    end
  end

  // Acknowledge synchronizer
  // It resets high, so after a ring reset we wait to see the acknowledge low.
  logic acknowledge_sync;

  drz_sync #(
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  // Input register
  // Bytes are ignored after a ring reset until ring_in_valid is seen low.
  logic       armed;
  logic       take;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic [2:0] byte_index;

  assign take = ring_in_valid & armed;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      byte_valid <= 1'b0;
      byte_index <= 3'd0;
    end else begin
      armed <= armed | ~ring_in_valid;
      byte_valid <= take;
      if (take) begin
        if (!byte_valid) begin
          byte_index <= 3'd0;
        end else if (byte_index != 3'd7) begin
          byte_index <= byte_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    byte_data <= ring_in_data;
  end

  // Packet parsing
  logic first_byte;
  logic command_byte;
  logic data_byte;
  logic last_data_byte;
  logic status_byte;
  logic packet_for_us;
  logic packet_write;
  logic packet_accepted;
  logic busy;
  logic access_byte;

  assign first_byte = byte_valid & (byte_index == 3'd0);
  assign command_byte = byte_valid & packet_for_us & (byte_index == 3'd1);
  assign data_byte = byte_valid & packet_for_us & (byte_index >= 3'd2) & (byte_index <= 3'd5);
  assign last_data_byte = byte_valid & packet_for_us & (byte_index == 3'd5);
  assign status_byte = byte_valid & packet_for_us & (byte_index == 3'd6);

  // The previous handshake must be over, request and acknowledge both low
  logic request;

  assign busy = request | acknowledge_sync;
  assign access_byte = command_byte & ~busy;

  logic read_start;
  logic write_raise;
  logic write_refuse;

  assign read_start = access_byte & ~byte_data[7] & ~core_in_reset;

  // A write is requested only when its status byte follows, so a packet that
  // ends early writes nothing.
  assign write_raise = last_data_byte & packet_write & packet_accepted & take & ~core_in_reset;
  assign write_refuse = last_data_byte & packet_write & packet_accepted & core_in_reset;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      packet_for_us <= 1'b0;
      packet_write <= 1'b0;
      packet_accepted <= 1'b0;
    end else begin
      if (first_byte) begin
        packet_for_us <= (byte_data == NODE_ADDRESS);
      end
      if (command_byte) begin
        packet_write <= byte_data[7];
        packet_accepted <= access_byte & (byte_data[7] | ~core_in_reset);
      end
      if (write_refuse) begin
        packet_accepted <= 1'b0;
      end
    end
  end

  // Held access
  logic held_clk;
  logic data_shift;

  assign data_shift = data_byte & packet_write & packet_accepted;

  always_ff @(posedge clk_ring) begin
    if (access_byte) begin
      core_write <= byte_data[7];
      core_address <= byte_data[6:0];
    end
  end

  drz_clock_gate u_held_gate (
    .clk         (clk_ring),
    .enable      (data_shift),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    core_write_data <= {byte_data, core_write_data[31:8]};
  end

  // Request and reply
  logic [2:0] request_timer;
  logic       reset_seen;
  logic       reply_complete;
  logic       reply_done;
  logic       decision;
  logic       done_now;

  assign decision = request & (request_timer == 3'd5);
  assign done_now = acknowledge_sync & ~reset_seen & ~core_in_reset & reply_complete;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_timer <= 3'd0;
      reset_seen <= 1'b0;
      reply_complete <= 1'b0;
      reply_done <= 1'b0;
    end else begin
      if (read_start | write_raise) begin
        request <= 1'b1;
        request_timer <= 3'd0;
        reset_seen <= 1'b0;
        reply_complete <= write_raise;
      end else if (request) begin
        request_timer <= request_timer + 3'd1;
        reset_seen <= reset_seen | core_in_reset;
        if (status_byte) begin
          reply_complete <= 1'b1;
        end
        if (decision) begin
          request <= 1'b0;
          reply_done <= done_now;
        end
      end
    end
  end

  assign core_request = request;

  // Pass-through pipeline
  tag_t byte_tag;

  always_comb begin
    byte_tag = TAG_NONE;
    if (data_byte & ~packet_write & packet_accepted) begin
      byte_tag = TAG_READ_DATA;
    end
    if (status_byte) begin
      byte_tag = packet_accepted ? TAG_STATUS : TAG_STATUS_ERROR;
    end
  end

  logic [MIDDLE_STAGES-1:0]      stage_valid;
  logic [MIDDLE_STAGES-1:0][7:0] stage_data;
  tag_t [MIDDLE_STAGES-1:0]      stage_tag;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
      stage_tag <= {MIDDLE_STAGES{TAG_NONE}};
    end else begin
      stage_valid <= {stage_valid[MIDDLE_STAGES-2:0], byte_valid};
      stage_tag <= {stage_tag[MIDDLE_STAGES-2:0], byte_tag};
    end
  end

  always_ff @(posedge clk_ring) begin
    stage_data <= {stage_data[MIDDLE_STAGES-2:0], byte_data};
  end

  // Reply fill-in at the output register
  logic       done_select;
  logic [1:0] read_byte;
  logic [7:0] read_byte_value;
  logic [7:0] leaving_data;
  tag_t       leaving_tag;

  assign leaving_tag = stage_tag[MIDDLE_STAGES-1];
  assign done_select = decision ? done_now : reply_done;
  assign read_byte_value = core_read_data[8*read_byte +: 8];

  always_comb begin
    leaving_data = stage_data[MIDDLE_STAGES-1];
    if ((leaving_tag == TAG_READ_DATA) && done_select) begin
      leaving_data = read_byte_value;
    end
    if (leaving_tag == TAG_STATUS) begin
      leaving_data = leaving_data | (done_select ? 8'h01 : 8'h02);
    end
    if (leaving_tag == TAG_STATUS_ERROR) begin
      leaving_data = leaving_data | 8'h02;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_byte <= 2'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      read_byte <= (leaving_tag == TAG_READ_DATA) ? read_byte + 2'd1 : 2'd0;
      ring_out_valid <= stage_valid[MIDDLE_STAGES-1];
      ring_out_data <= stage_valid[MIDDLE_STAGES-1] ? leaving_data : 8'd0;
    end
  end

endmodule
