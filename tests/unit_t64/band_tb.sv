// Partition test of the 64-row derivative: random frames on 34 x 34 patches
// and drains of all 1024 quads against a small model
module band_tb
  import drz_pkg::*;
;

  localparam int FRAMES_PER_TILE = 4;
  localparam int TILES = 3;
  localparam int ROWS = 64;
  localparam int QUADS = 1024;
  localparam int PATCH = 34;
  // Cycles from setting an op on the inputs to seeing its result
  localparam int OUTPUT_LATENCY = 16;
  localparam int OVERFLOW_LATENCY = 11;

  logic        clk;
  logic        rst_n;
  logic [15:0] in_data;
  logic        in_pixel_valid;
  logic        in_first_column;
  logic        in_first_row;
  logic        in_header_valid;
  logic [2:0]  in_header_index;
  logic        in_drain_valid;
  logic        in_drain_emit;
  logic [9:0]  in_drain_address;
  logic        out_valid;
  logic [63:0] out_pixels;
  logic [3:0]  out_holes;
  logic        out_overflow;
  logic [7:0]  scan_out;

  drz_band u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (in_data),
    .in_pixel_valid   (in_pixel_valid),
    .in_first_column  (in_first_column),
    .in_first_row     (in_first_row),
    .in_header_valid  (in_header_valid),
    .in_header_index  (in_header_index),
    .in_drain_valid   (in_drain_valid),
    .in_drain_emit    (in_drain_emit),
    .in_drain_address (in_drain_address),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .out_valid        (out_valid),
    .out_pixels       (out_pixels),
    .out_holes        (out_holes),
    .out_overflow     (out_overflow),
    .scan_out         (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Model state
  logic signed [15:0] header [7];
  logic [23:0]        position_x;
  logic [23:0]        position_y;
  logic [23:0]        row_x;
  logic [23:0]        row_y;
  logic [9:0]         weight_sum [64][ROWS];
  logic [21:0]        value_sum [64][ROWS];

  // Expected outputs by cycle
  int          cycle;
  logic        expect_valid [int];
  logic [67:0] expect_output [int];
  logic        expect_overflow [int];
  int          outputs_checked;
  int          overflows_seen;
  int          errors;

  always @(negedge clk) begin
    if (rst_n) begin
      if (expect_valid.exists(cycle) != out_valid) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid.exists(cycle));
        end
      end else if (out_valid) begin
        outputs_checked++;
        if ({out_holes, out_pixels} !== expect_output[cycle]) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d: output %h, expected %h", cycle, {out_holes, out_pixels}, expect_output[cycle]);
          end
        end
      end
      if (out_overflow !== expect_overflow.exists(cycle)) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: out_overflow %b, expected %b", cycle, out_overflow, expect_overflow.exists(cycle));
        end
      end
      if (out_overflow) begin
        overflows_seen++;
      end
    end
    cycle++;
  end

  task automatic idle_inputs();
    in_pixel_valid = 1'b0;
    in_header_valid = 1'b0;
    in_drain_valid = 1'b0;
    in_first_column = 1'b0;
    in_first_row = 1'b0;
    in_drain_emit = 1'b0;
    in_data = 16'($urandom);
    in_header_index = 3'($urandom);
    in_drain_address = 10'($urandom);
  endtask

  task automatic bubble();
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic write_header(input int index, input logic [15:0] word);
    @(posedge clk);
    #1;
    idle_inputs();
    in_header_valid = 1'b1;
    in_header_index = 3'(index);
    in_data = word;
    header[index] = word;
  endtask

  // Pixel op and its effect on the model
  task automatic pixel(input logic first_row, input logic first_column, input logic bad, input logic [11:0] sample);
    logic overflow;

    @(posedge clk);
    #1;
    idle_inputs();
    in_pixel_valid = 1'b1;
    in_first_row = first_row;
    in_first_column = first_column;
    in_data = {3'($urandom), bad, sample};

    if (first_row && first_column) begin
      row_x = 24'({{3{header[0][15]}}, header[0], 5'b0});
      row_y = 24'({{3{header[1][15]}}, header[1], 5'b0});
      position_x = row_x;
      position_y = row_y;
    end else if (first_column) begin
      row_x = row_x + 24'(header[4]);
      row_y = row_y + 24'(header[5]);
      position_x = row_x;
      position_y = row_y;
    end else begin
      position_x = position_x + 24'(header[2]);
      position_y = position_y + 24'(header[3]);
    end

    overflow = 1'b0;
    for (int corner = 0; corner < 4; corner++) begin
      int    row_offset;
      int    column_offset;
      int    cell_x;
      int    cell_y;
      longint fraction_x;
      longint fraction_y;
      longint axis_x;
      longint axis_y;
      longint weight;
      longint value;

      row_offset = corner / 2;
      column_offset = corner % 2;
      cell_x = int'($signed(position_x[23:13])) + column_offset;
      cell_y = int'($signed(position_y[23:13])) + row_offset;
      fraction_x = longint'(position_x[12:0]) >> (13 - FRAC_BITS);
      fraction_y = longint'(position_y[12:0]) >> (13 - FRAC_BITS);
      axis_x = column_offset == 1 ? fraction_x : (longint'(1) << FRAC_BITS) - fraction_x;
      axis_y = row_offset == 1 ? fraction_y : (longint'(1) << FRAC_BITS) - fraction_y;
      weight = (longint'(header[6][5:0]) * axis_x * axis_y + (longint'(1) << (2 * FRAC_BITS - 1))) >> (2 * FRAC_BITS);
      if (cell_x < 0 || cell_x > 63 || cell_y < 0 || cell_y > ROWS - 1 || bad) begin
        weight = 0;
      end
      value = longint'(sample) * weight;
      if (weight != 0) begin
        longint new_value;
        longint new_weight;

        new_value = longint'(value_sum[cell_x][cell_y]) + value;
        new_weight = longint'(weight_sum[cell_x][cell_y]) + weight;
        if (new_value > 64'h3fffff) begin
          new_value = 64'h3fffff;
          overflow = 1'b1;
        end
        if (new_weight > 64'h3ff) begin
          new_weight = 64'h3ff;
          overflow = 1'b1;
        end
        value_sum[cell_x][cell_y] = 22'(new_value);
        weight_sum[cell_x][cell_y] = 10'(new_weight);
      end
    end
    if (overflow) begin
      expect_overflow[cycle + OVERFLOW_LATENCY] = 1'b1;
    end
  endtask

  // Drain op of quad k and its expected output
  task automatic drain(input int quad, input logic emit);
    logic [67:0] expected;

    @(posedge clk);
    #1;
    idle_inputs();
    in_drain_valid = 1'b1;
    in_drain_emit = emit;
    in_drain_address = 10'(quad);

    for (int bank = 0; bank < 4; bank++) begin
      int     cell_x;
      int     cell_y;
      longint quotient;

      cell_x = 2 * (quad % 32) + bank % 2;
      cell_y = 2 * (quad / 32) + bank / 2;
      if (weight_sum[cell_x][cell_y] == 0) begin
        quotient = 0;
      end else begin
        quotient = 16 * longint'(value_sum[cell_x][cell_y]) / longint'(weight_sum[cell_x][cell_y]);
        if (quotient > 65535) begin
          quotient = 65535;
        end
      end
      expected[64 + bank] = weight_sum[cell_x][cell_y] == 0;
      expected[16 * bank +: 16] = 16'(quotient);
      weight_sum[cell_x][cell_y] = '0;
      value_sum[cell_x][cell_y] = '0;
    end
    if (emit) begin
      expect_valid[cycle + OUTPUT_LATENCY] = 1'b1;
      expect_output[cycle + OUTPUT_LATENCY] = expected;
    end
  endtask

  // A frame of random registration, weight and pixels
  task automatic frame(input int width, input int height, input int kind);
    int angle_step;

    angle_step = $urandom_range(0, 1200) - 600;
    if (kind == 2) begin
      // On the grid at full weight, so every pixel lands whole in one cell
      write_header(0, 16'd0);
      write_header(1, 16'd0);
      write_header(2, 16'd16384);
      write_header(3, 16'd0);
      write_header(4, 16'd0);
      write_header(5, 16'd16384);
      write_header(6, 16'd63);
    end else begin
      write_header(0, 16'($urandom_range(0, 12 * 256) - 6 * 256));
      write_header(1, 16'($urandom_range(0, 8 * 256) - 4 * 256));
      write_header(2, 16'(16384 + $urandom_range(0, 400) - 200));
      write_header(3, 16'(angle_step));
      write_header(4, 16'(-angle_step));
      write_header(5, 16'(16384 + $urandom_range(0, 400) - 200));
      if (kind == 3) begin
        // Turned by 180 degrees, stepping back from the far corner
        write_header(0, 16'($urandom_range(60 * 256, 70 * 256)));
        write_header(1, 16'($urandom_range(62 * 256, 68 * 256)));
        write_header(2, 16'(-16384 - $urandom_range(0, 200)));
        write_header(5, 16'(-16384 + $urandom_range(0, 200)));
      end
      if (kind == 4) begin
        // Rows 28 to 36, across the old clip edge between rows 31 and 32
        write_header(1, 16'($urandom_range(28 * 256, 30 * 256)));
        write_header(5, 16'($urandom_range(0, 2048)));
      end
      if (kind == 5) begin
        // Rows 60 to 68, across the clip edge between rows 63 and 64
        write_header(1, 16'($urandom_range(60 * 256, 63 * 256)));
        write_header(5, 16'($urandom_range(0, 2048)));
      end
      if (kind == 1) begin
        // Far off the tile and wrapping
        write_header(0, 16'h7f00);
        write_header(2, 16'h7fff);
      end
      write_header(6, {10'($urandom), 6'($urandom_range(1, 63))});
    end
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        logic [11:0] sample;

        sample = kind == 2 ? 12'hfff : 12'($urandom);
        pixel(row == 0, column == 0, kind != 2 && $urandom_range(0, 19) == 0, sample);
        if ($urandom_range(0, 15) == 0) begin
          bubble();
        end
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    outputs_checked = 0;
    overflows_seen = 0;
    for (int x = 0; x < 64; x++) begin
      for (int y = 0; y < ROWS; y++) begin
        weight_sum[x][y] = '0;
        value_sum[x][y] = '0;
      end
    end
    idle_inputs();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // The partition leaves reset two edges after rst_n rises
    bubble();
    bubble();

    // Clear sweep with the output suppressed
    for (int quad = 0; quad < QUADS; quad++) begin
      drain(quad, 1'b0);
    end

    for (int tile = 0; tile < TILES; tile++) begin
      for (int frame_index = 0; frame_index < FRAMES_PER_TILE; frame_index++) begin
        frame(PATCH, PATCH, tile == 1 && frame_index == 0 ? 1 : frame_index % 2 == 1 ? 3 : frame_index == 2 ? 4 : 5);
      end
      if (tile == 2) begin
        // Saturate some sums with bright pixels and full weight
        for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
          frame(6, 4, 2);
        end
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        drain(quad, 1'b1);
      end
    end
    repeat (OUTPUT_LATENCY + 4) begin
      bubble();
    end

    $display("band: %0d outputs checked, %0d overflow pulses, %0d errors", outputs_checked, overflows_seen, errors);
    if (errors == 0 && outputs_checked == QUADS * TILES && overflows_seen > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
