// Memory self-test of the partition's four bank SRAMs
//
// A start runs March C- over the 512 addresses through the macros' test
// ports, first on a solid background and then on a checkerboard whose phase
// alternates with the address, with the same address and data on every bank.
// A read-write element reads address n on one edge and writes it on the next,
// so no edge reads and writes one address. Each read is compared at the
// bank's read-data register two edges after the macro takes it, and a
// mismatch sets that bank's sticky fail flag.
module drz_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             start,

  output logic             bist_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [8:0]       bist_address,
  output logic [31:0]      bist_write_data,

  input  logic [3:0][31:0] read_data,
  output logic             done,
  output logic [3:0]       fail
);

  // March C- elements, numbered in order from w0 (0) to r0 (5)
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic       marching;
  logic [2:0] tail;
  logic       checkerboard;
  logic [2:0] element;
  logic [8:0] address;
  logic       write_phase;

  // Element decode
  logic read_write_element;
  logic descending;
  logic next_descending;
  logic last_address;
  logic address_done;
  logic element_done;
  logic march_done;
  logic launch;
  logic write_op;
  logic read_op;
  logic value;

  assign read_write_element = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign descending = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  assign next_descending = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign address_done = !read_write_element || write_phase;
  assign element_done = address_done && last_address;
  assign march_done = element_done && (element == ELEMENT_R0) && checkerboard;
  assign launch = start && !marching && (tail == 3'd0);

  assign write_op = (element == ELEMENT_W0) || (read_write_element && write_phase);
  assign read_op = (element == ELEMENT_R0) || (read_write_element && !write_phase);

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse, and
  // the two one-op elements touch 0 only.
  assign value = element[0] ^ read_op;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marching <= 1'b0;
      checkerboard <= 1'b0;
      element <= ELEMENT_W0;
      address <= 9'd0;
      write_phase <= 1'b0;
    end else if (launch) begin
      marching <= 1'b1;
    end else if (marching) begin
      write_phase <= read_write_element && !write_phase;
      if (element_done) begin
        address <= {9{next_descending}};
        if (element == ELEMENT_R0) begin
          element <= ELEMENT_W0;
          checkerboard <= !checkerboard;
          marching <= !checkerboard;
        end else begin
          element <= element + 3'd1;
        end
      end else if (address_done) begin
        if (descending) begin
          address <= address - 9'd1;
        end else begin
          address <= address + 9'd1;
        end
      end
    end
  end

  // Tail after the last op: the macro takes it, then the enable falls, then
  // the last compare is made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 3'd0;
    end else begin
      tail <= {tail[1:0], marching && march_done};
    end
  end

  // Test port registers
  // The enable rises on the edge that starts the march, one edge before the
  // first op reaches the port registers, and falls one edge after the last
  // op has left them, so the memory enables are low on the edge of each
  // enable change and on the edge after it.
  logic       enable;
  logic       write_enable;
  logic       read_enable;
  logic [8:0] port_address;
  logic       even_bits;
  logic       odd_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      if (launch) begin
        enable <= 1'b1;
      end else if (tail[1]) begin
        enable <= 1'b0;
      end
      write_enable <= marching && write_op;
      read_enable <= marching && read_op;
    end
  end

  // A read loads its expected word here too, and the write data pins ignore
  // it while the write enable is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= 9'd0;
      even_bits <= 1'b0;
      odd_bits <= 1'b0;
    end else begin
      port_address <= address;
      even_bits <= value ^ (checkerboard && !address[0]);
      odd_bits <= value ^ (checkerboard && address[0]);
    end
  end

  // Scan shift and capture keep every macro on its functional pins
  assign bist_enable = enable && !test_mode;
  assign bist_write_enable = write_enable && !test_mode;
  assign bist_read_enable = read_enable && !test_mode;
  assign bist_address = port_address;
  assign bist_write_data = {16{odd_bits, even_bits}};

  // Expected word beside the read: at the macro, then at the read-data
  // register
  logic       macro_read;
  logic       register_read;
  logic [1:0] macro_expected;
  logic [1:0] register_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      register_read <= 1'b0;
      macro_expected <= 2'd0;
      register_expected <= 2'd0;
    end else begin
      macro_read <= read_enable;
      register_read <= macro_read;
      macro_expected <= {odd_bits, even_bits};
      register_expected <= macro_expected;
    end
  end

  // Compare and fail flags
  logic [31:0] expected_word;
  logic [3:0]  mismatch;

  assign expected_word = {16{register_expected}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    assign mismatch[bank] = register_read && (read_data[bank] != expected_word);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 4'd0;
      done <= 1'b0;
    end else if (launch) begin
      fail <= 4'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      if (tail[2]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
