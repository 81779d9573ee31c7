// Bank accumulator: read-modify-write of one bank with in-flight forwarding.
//
// The read-data register takes the word two edges after the crossbar
// register, and in that cycle we add the cell's value and weight with
// saturation and drive the write pins. A read misses the writes of the two
// edges before it, so those two writes are kept and the newer matching one
// replaces the read data. A drain op passes the word to the normalizer and
// writes zero.
module drz_bank_acc
  import drz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  address,
  input  logic [5:0]  weight,
  input  logic [17:0] value,
  input  logic        accumulate,
  input  logic        drain,
  output logic [31:0] drained_word,
  output logic        overflow
);

  // Memory ports
  logic [31:0] sram_read_data;
  logic        write_enable;
  logic [31:0] write_data;

  // Op one edge after the crossbar register, while the SRAM reads
  logic [8:0]  read_address;
  logic [5:0]  read_weight;
  logic [17:0] read_value;
  logic        read_accumulate;
  logic        read_drain;

  // Op at the read-data register, while the write pins are driven
  logic [8:0]  write_address;
  logic [5:0]  write_weight;
  logic [17:0] write_value;
  logic        write_accumulate;
  logic        write_drain;
  logic [31:0] read_data;

  // Writes sampled at the last two edges
  logic [8:0]  newer_address;
  logic [31:0] newer_word;
  logic        newer_valid;
  logic [31:0] older_word;
  logic        newer_hit;
  logic        older_hit;

  drz_sram_512x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (accumulate || drain),
    .read_address  (address),
    .read_data     (sram_read_data)
  );

  // Op pipeline
  always_ff @(posedge clk) begin
    read_address <= address;
    read_weight <= weight;
    read_value <= value;
    write_address <= read_address;
    write_weight <= read_weight;
    write_value <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accumulate <= 1'b0;
      read_drain <= 1'b0;
      write_accumulate <= 1'b0;
      write_drain <= 1'b0;
    end else begin
      read_accumulate <= accumulate;
      read_drain <= drain;
      write_accumulate <= read_accumulate;
      write_drain <= read_drain;
    end
  end

  // Read-data register, straight from the macro pins
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // The address compares are made a cycle early, against the write now on
  // the pins and the newest kept write, to keep them off the one-cycle
  // accumulate path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_hit <= 1'b0;
      older_hit <= 1'b0;
    end else begin
      newer_hit <= write_enable && read_address == write_address;
      older_hit <= newer_valid && read_address == newer_address;
    end
  end

  // Kept writes. The valid bit shifts every cycle, so nothing older is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    newer_address <= write_address;
    newer_word <= write_data;
    older_word <= newer_word;
  end

  // Forward mux
  logic [31:0] current_word;

  always_comb begin
    if (newer_hit) begin
      current_word = newer_word;
    end else if (older_hit) begin
      current_word = older_word;
    end else begin
      current_word = read_data;
    end
  end

  // Saturating add
  logic [VALUE_BITS:0]  value_sum;
  logic [WEIGHT_BITS:0] weight_sum;
  logic [31:0]          accumulated_word;

  assign value_sum = {1'b0, current_word[VALUE_BITS-1:0]} + (VALUE_BITS + 1)'(write_value);
  assign weight_sum = {1'b0, current_word[31:VALUE_BITS]} + (WEIGHT_BITS + 1)'(write_weight);
  assign accumulated_word[VALUE_BITS-1:0] = value_sum[VALUE_BITS] ? '1 : value_sum[VALUE_BITS-1:0];
  assign accumulated_word[31:VALUE_BITS] = weight_sum[WEIGHT_BITS] ? '1 : weight_sum[WEIGHT_BITS-1:0];

  // Write port
  assign write_enable = write_accumulate || write_drain;
  assign write_data = write_drain ? '0 : accumulated_word;
  assign drained_word = current_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write_accumulate && (value_sum[VALUE_BITS] || weight_sum[WEIGHT_BITS]);
    end
  end

endmodule
