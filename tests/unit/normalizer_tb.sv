// Check of drz_normalizer against floor division, every weight
module normalizer_tb;

  localparam int LATENCY = 7;
  localparam int RANDOM_VALUES = 1000;

  logic        clk;
  logic        rst_n;
  logic [31:0] word;
  logic        load;
  logic [15:0] pixel;
  logic        hole;

  drz_normalizer u_dut (
    .clk   (clk),
    .rst_n (rst_n),
    .word  (word),
    .load  (load),
    .pixel (pixel),
    .hole  (hole)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [16:0] expected_result(input logic [31:0] packed_word);
    longint weight;
    longint value;
    longint quotient;

    weight = longint'(packed_word[31:22]);
    value = longint'(packed_word[21:0]);
    if (weight == 0) begin
      return {1'b1, 16'd0};
    end
    quotient = (16 * value) / weight;
    if (quotient > 65535) begin
      quotient = 65535;
    end
    return {1'b0, 16'(quotient)};
  endfunction

  // Words in flight, checked when they reach the output register
  logic [31:0] sent [LATENCY];
  logic        sent_valid [LATENCY];
  int          checked;
  int          failed;

  task automatic send(input logic [9:0] weight, input logic [21:0] value);
    logic [16:0] expected;

    @(negedge clk);
    if (sent_valid[LATENCY-1]) begin
      expected = expected_result(sent[LATENCY-1]);
      checked++;
      if ({hole, pixel} !== expected) begin
        if (failed < 10) begin
          $display("MISMATCH weight %0d value %0d: hole %b pixel %0d, expected hole %b pixel %0d",
                   sent[LATENCY-1][31:22], sent[LATENCY-1][21:0], hole, pixel, expected[16], expected[15:0]);
        end
        failed++;
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      sent[stage] = sent[stage-1];
      sent_valid[stage] = sent_valid[stage-1];
    end
    word = {weight, value};
    sent[0] = word;
    sent_valid[0] = 1'b1;
  endtask

  initial begin
    checked = 0;
    failed = 0;
    rst_n = 1'b0;
    load = 1'b1;
    word = '0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      sent[stage] = '0;
      sent_valid[stage] = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int weight = 0; weight < 1024; weight++) begin
      longint boundary;

      // Saturation starts at value = 4096 x weight
      boundary = 4096 * longint'(weight);
      send(10'(weight), 22'd0);
      send(10'(weight), 22'd1);
      send(10'(weight), 22'(weight));
      send(10'(weight), 22'(weight + 1));
      send(10'(weight), '1);
      if (boundary > 0 && boundary < 2 ** 22) begin
        send(10'(weight), 22'(boundary - 1));
        send(10'(weight), 22'(boundary));
      end
      for (int draw = 0; draw < RANDOM_VALUES; draw++) begin
        send(10'(weight), 22'($urandom_range(0, 2 ** 22 - 1)));
        send(10'(weight), 22'($urandom_range(0, 16 * weight)));
      end
    end
    repeat (LATENCY) begin
      send('0, '0);
    end

    $display("normalizer: %0d words checked, %0d wrong", checked, failed);
    if (failed == 0 && checked > 1024 * 2 * RANDOM_VALUES) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
