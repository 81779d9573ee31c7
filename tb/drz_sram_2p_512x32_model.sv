// Two-port 512 x 32 SRAM with test ports, for the testbench: the kit's ideal behaviour, planted faults and pin rules
`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam int WORDS = 512;

  // Test port multiplexer, as in the macro
  wire        a_clock = A_BIST_EN === 1'b1 ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN === 1'b1 ? A_BIST_MEN : A_MEN;
  wire        a_write = A_BIST_EN === 1'b1 ? A_BIST_WEN : A_WEN;
  wire        a_read = A_BIST_EN === 1'b1 ? A_BIST_REN : A_REN;
  wire [8:0]  a_address = A_BIST_EN === 1'b1 ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN === 1'b1 ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN === 1'b1 ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN === 1'b1 ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN === 1'b1 ? B_BIST_MEN : B_MEN;
  wire        b_write = B_BIST_EN === 1'b1 ? B_BIST_WEN : B_WEN;
  wire        b_read = B_BIST_EN === 1'b1 ? B_BIST_REN : B_REN;
  wire [8:0]  b_address = B_BIST_EN === 1'b1 ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN === 1'b1 ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN === 1'b1 ? B_BIST_BM : B_BM;

  logic [31:0] memory [WORDS];
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // Planted fault
  //
  // +sram_fault=KIND plants one fault in the macro of bank +sram_fault_bank=N,
  // numbered as the fail map (N = 4 x band + bank). Each macro finds its
  // band and bank in its own path, as the digit after "band" and after
  // "bank" (+sram_band_marker and +sram_bank_marker change the words), so it
  // works on flattened and escaped netlist names too. The fault is present
  // from the rise of the macro's test enable that begins run
  // +sram_fault_first_run (1 by default) until the one that begins the run
  // after +sram_fault_last_run, so a simulation stacks tiles on a good
  // memory before its first self-test run, and a later run can find the
  // memory good again.
  //
  // Cells: stuck0, stuck1 (bit B of word W), rise and fall (bit B of word W
  // cannot make that transition), bridge_and and bridge_or (bits B and B2
  // of word W read and write as one).
  // Decoder: shared (address O reaches word W instead of its own), none
  // (address W reaches no word, reads 0), double (address O reaches its own
  // word and word W, reads their AND).
  // Coupling from bit B2 of word O (aggressor) to bit B of word W (victim):
  // idempotent rise0, rise1, fall0, fall1 (that transition of the aggressor
  // writes the value into the victim), invert_rise, invert_fall (it inverts
  // the victim), state00, state01, state10, state11 (while the aggressor
  // holds the first value, the victim holds the second).
  // Background: checker_odd (bit B of word W reads 1 while it holds 0 and
  // the same bit of words W-1 and W+1 holds 1). W must be even and B odd,
  // so only a checkerboard whose phase follows the address on the odd bits
  // leaves the cell in that state.
  string       fault_kind;
  int          fault_bank;
  int          fault_word;
  int          fault_other;
  int          fault_bit;
  int          fault_other_bit;
  int          fault_first_run;
  int          fault_last_run;
  int          runs;
  bit          fault_here;
  bit          fault_armed;
  int          band_number;
  int          bank_number;

  function automatic string clean_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  // The number after marker, past brackets, underscores and dots, at the
  // last (last = 1) or first marker at or after start that has one
  function automatic int number_after(string path, string marker, int start, bit last, output int found_at);
    int result;
    result = -1;
    found_at = -1;
    for (int i = start; i + marker.len() <= path.len(); i++) begin
      int j;
      int value;
      if (path.substr(i, i + marker.len() - 1) != marker)
        continue;
      j = i + marker.len();
      while (j < path.len() && (path[j] == "[" || path[j] == "_" || path[j] == "." || path[j] == "("))
        j++;
      if (j >= path.len() || path[j] < "0" || path[j] > "9")
        continue;
      value = 0;
      while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
        value = value * 10 + (path[j] - "0");
        j++;
      end
      result = value;
      found_at = i;
      if (!last)
        return result;
    end
    return result;
  endfunction

  function automatic bit is_coupling(string kind);
    return kind inside {"rise0", "rise1", "fall0", "fall1", "invert_rise", "invert_fall",
                        "state00", "state01", "state10", "state11"};
  endfunction

  initial begin
    string path;
    string band_marker;
    string bank_marker;
    int band_at;
    int bank_at;
    fault_here = 0;
    fault_armed = 0;
    runs = 0;
    band_number = -1;
    bank_number = -1;
    if (!$value$plusargs("sram_fault=%s", fault_kind))
      fault_kind = "";
    if (!$value$plusargs("sram_fault_bank=%d", fault_bank))
      fault_bank = 0;
    if (!$value$plusargs("sram_fault_word=%d", fault_word))
      fault_word = 100;
    if (!$value$plusargs("sram_fault_other=%d", fault_other))
      fault_other = 300;
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
      fault_bit = 5;
    if (!$value$plusargs("sram_fault_other_bit=%d", fault_other_bit))
      fault_other_bit = fault_bit;
    if (!$value$plusargs("sram_fault_first_run=%d", fault_first_run))
      fault_first_run = 1;
    if (!$value$plusargs("sram_fault_last_run=%d", fault_last_run))
      fault_last_run = 1000000;
    if (!$value$plusargs("sram_band_marker=%s", band_marker))
      band_marker = "band";
    if (!$value$plusargs("sram_bank_marker=%s", bank_marker))
      bank_marker = "bank";

    if (fault_kind != "") begin
      path = clean_path($sformatf("%m"));
      band_number = number_after(path, band_marker, 0, 1, band_at);
      bank_number = number_after(path, bank_marker, band_at < 0 ? 0 : band_at, 0, bank_at);
      if (band_number < 0 || band_number > 3 || bank_number < 0 || bank_number > 3)
        $error("SRAM fault model: no band and bank number in the path %s", path);
      else
        fault_here = 4 * band_number + bank_number == fault_bank;
      if (!(fault_kind inside {"stuck0", "stuck1", "rise", "fall", "bridge_and", "bridge_or", "shared", "none",
                               "double", "checker_odd"}) && !is_coupling(fault_kind))
        $error("SRAM fault model: unknown fault %s", fault_kind);
      if (fault_word < 0 || fault_word >= WORDS || fault_other < 0 || fault_other >= WORDS || fault_bit < 0
          || fault_bit > 31 || fault_other_bit < 0 || fault_other_bit > 31)
        $error("SRAM fault model: word, other word or bit out of range");
      if ((is_coupling(fault_kind) || fault_kind inside {"shared", "double"}) && fault_word == fault_other)
        $error("SRAM fault model: %s needs two different words", fault_kind);
      if (fault_kind inside {"bridge_and", "bridge_or"} && fault_bit == fault_other_bit)
        $error("SRAM fault model: %s needs two different bits", fault_kind);
      if (fault_kind == "checker_odd" && (fault_word % 2 != 0 || fault_word < 2 || fault_word > WORDS - 2
                                          || fault_bit % 2 != 1))
        $error("SRAM fault model: checker_odd needs an even word from 2 to %0d and an odd bit", WORDS - 2);
      if (fault_here)
        $display("SRAM fault %s in band %0d bank %0d: word %0d bit %0d, other word %0d bit %0d (%s)", fault_kind,
                 band_number, bank_number, fault_word, fault_bit, fault_other, fault_other_bit, path);
    end
  end

  // Stored value of a cell write, old to new
  function automatic logic [31:0] cell_faults(int word, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] value;
    logic joined;
    value = new_value;
    if (!fault_armed || word != fault_word)
      return value;
    case (fault_kind)
      "stuck0": value[fault_bit] = 1'b0;
      "stuck1": value[fault_bit] = 1'b1;
      "rise":   if (!old_value[fault_bit] && new_value[fault_bit]) value[fault_bit] = 1'b0;
      "fall":   if (old_value[fault_bit] && !new_value[fault_bit]) value[fault_bit] = 1'b1;
      "bridge_and", "bridge_or": begin
        joined = fault_kind == "bridge_and" ? new_value[fault_bit] & new_value[fault_other_bit]
                                            : new_value[fault_bit] | new_value[fault_other_bit];
        value[fault_bit] = joined;
        value[fault_other_bit] = joined;
      end
      "state00", "state01", "state10", "state11":
        if (memory[fault_other][fault_other_bit] == (fault_kind == "state10" || fault_kind == "state11"))
          value[fault_bit] = fault_kind == "state01" || fault_kind == "state11";
      default: ;
    endcase
    return value;
  endfunction

  // Words that an address reaches
  function automatic void targets(logic [8:0] address, output int first, output int second);
    first = int'(address);
    second = -1;
    if (!fault_armed)
      return;
    if (fault_kind == "shared" && address == fault_other)
      first = fault_word;
    if (fault_kind == "none" && address == fault_word)
      first = -1;
    if (fault_kind == "double" && address == fault_other)
      second = fault_word;
  endfunction

  function automatic logic [31:0] read_word(logic [8:0] address);
    int first;
    int second;
    logic [31:0] value;
    targets(address, first, second);
    if (first < 0)
      return '0;
    value = memory[first];
    if (second >= 0)
      value = value & memory[second];
    if (fault_armed && (first == fault_word || second == fault_word)) begin
      if (fault_kind == "stuck0")
        value[fault_bit] = 1'b0;
      if (fault_kind == "stuck1")
        value[fault_bit] = 1'b1;
      if (fault_kind == "checker_odd" && !memory[fault_word][fault_bit] && memory[fault_word - 1][fault_bit]
          && memory[fault_word + 1][fault_bit])
        value[fault_bit] = 1'b1;
    end
    return value;
  endfunction

  // A write lands after the edge, so a read on the same edge by the other
  // port sees the old word. The victim of a coupling fault changes with it.
  task automatic write_word(logic [8:0] address, logic [31:0] data, logic [31:0] mask);
    int first;
    int second;
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] victim;
    bit aggressor_old;
    bit aggressor_new;
    targets(address, first, second);
    for (int n = 0; n < 2; n++) begin
      word = n == 0 ? first : second;
      if (word < 0)
        continue;
      old_value = memory[word];
      new_value = cell_faults(word, old_value, (old_value & ~mask) | (data & mask));
      memory[word] <= new_value;
      if (!fault_armed || !is_coupling(fault_kind) || word != fault_other)
        continue;
      aggressor_old = old_value[fault_other_bit];
      aggressor_new = new_value[fault_other_bit];
      victim = memory[fault_word];
      case (fault_kind)
        "rise0":       if (!aggressor_old && aggressor_new) victim[fault_bit] = 1'b0;
        "rise1":       if (!aggressor_old && aggressor_new) victim[fault_bit] = 1'b1;
        "fall0":       if (aggressor_old && !aggressor_new) victim[fault_bit] = 1'b0;
        "fall1":       if (aggressor_old && !aggressor_new) victim[fault_bit] = 1'b1;
        "invert_rise": if (!aggressor_old && aggressor_new) victim[fault_bit] = !victim[fault_bit];
        "invert_fall": if (aggressor_old && !aggressor_new) victim[fault_bit] = !victim[fault_bit];
        "state00":     if (!aggressor_new) victim[fault_bit] = 1'b0;
        "state01":     if (!aggressor_new) victim[fault_bit] = 1'b1;
        "state10":     if (aggressor_new) victim[fault_bit] = 1'b0;
        "state11":     if (aggressor_new) victim[fault_bit] = 1'b1;
        default: ;
      endcase
      if (victim != memory[fault_word])
        memory[fault_word] <= victim;
    end
  endtask

  // Ports
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      if (a_read === 1'b1)
        a_read_data <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      write_word(a_address, a_data, a_mask);
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_read_data <= read_word(a_address);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      if (b_read === 1'b1)
        b_read_data <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      write_word(b_address, b_data, b_mask);
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_read_data <= read_word(b_address);
    end
  end

  // Pin rules of the test ports, checked on every rising edge of each port's
  // functional clock. The checks start after the first edge with the test
  // enable and the test memory enable low, as the reset leaves them, because
  // a netlist's flops may hold anything until the reset has acted.
  //
  // A port's MEN and BIST_MEN are low on the edge before and the edge after
  // each change of its BIST_EN, so the first test access comes two edges
  // after BIST_EN rose. BIST_EN changes only right after a rising edge, when
  // the clock multiplexer has the same level on both inputs. An rst_n in
  // mid-run drops BIST_EN between edges; that is accepted when both memory
  // enables are low with it, and the guard edge after it is then not asked.
  logic      a_started;
  realtime   a_edge_time;
  logic      a_enable_before;
  logic      a_memory_enable_before;
  logic      a_dropped;
  logic      b_started;
  realtime   b_edge_time;
  logic      b_enable_before;
  logic      b_memory_enable_before;
  logic      b_dropped;

  initial begin
    a_started = 1'b0;
    b_started = 1'b0;
    a_dropped = 1'b0;
    b_dropped = 1'b0;
    a_edge_time = -1.0;
    b_edge_time = -1.0;
  end

  always @(posedge A_CLK) begin
    a_edge_time = $realtime;
    if (a_started) begin
      if (A_BIST_EN !== a_enable_before && !a_dropped) begin
        if (a_memory_enable_before)
          $error("%m: A_MEN or A_BIST_MEN high on the edge before A_BIST_EN changed to %b", A_BIST_EN);
        if (A_MEN === 1'b1 || A_BIST_MEN === 1'b1)
          $error("%m: A_MEN or A_BIST_MEN high on the edge after A_BIST_EN changed to %b", A_BIST_EN);
      end
      if (A_BIST_EN === 1'b1 && A_MEN === 1'b1)
        $error("%m: functional access on port A while A_BIST_EN is high");
      if (A_BIST_EN !== 1'b1 && A_BIST_MEN === 1'b1)
        $error("%m: test access on port A while A_BIST_EN is low");
      if (A_BIST_EN === 1'b1 && B_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1
          && B_BIST_MEN === 1'b1 && B_BIST_REN === 1'b1 && A_BIST_ADDR === B_BIST_ADDR)
        $error("%m: one edge writes and reads test address %0d", A_BIST_ADDR);
    end
    a_enable_before = A_BIST_EN;
    a_memory_enable_before = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
    a_dropped = 1'b0;
    if (A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b0)
      a_started = 1'b1;
  end

  always @(posedge B_CLK) begin
    b_edge_time = $realtime;
    if (b_started) begin
      if (B_BIST_EN !== b_enable_before && !b_dropped) begin
        if (b_memory_enable_before)
          $error("%m: B_MEN or B_BIST_MEN high on the edge before B_BIST_EN changed to %b", B_BIST_EN);
        if (B_MEN === 1'b1 || B_BIST_MEN === 1'b1)
          $error("%m: B_MEN or B_BIST_MEN high on the edge after B_BIST_EN changed to %b", B_BIST_EN);
      end
      if (B_BIST_EN === 1'b1 && B_MEN === 1'b1)
        $error("%m: functional access on port B while B_BIST_EN is high");
      if (B_BIST_EN !== 1'b1 && B_BIST_MEN === 1'b1)
        $error("%m: test access on port B while B_BIST_EN is low");
    end
    b_enable_before = B_BIST_EN;
    b_memory_enable_before = B_MEN === 1'b1 || B_BIST_MEN === 1'b1;
    b_dropped = 1'b0;
    if (B_BIST_EN === 1'b0 && B_BIST_MEN === 1'b0)
      b_started = 1'b1;
  end

  // Runs are counted once the checks have started, since a netlist's random
  // start may raise the enable before the reset clears it
  always @(posedge A_BIST_EN)
    if (a_started) begin
      runs++;
      if (fault_here && fault_armed != (runs >= fault_first_run && runs <= fault_last_run)) begin
        fault_armed = !fault_armed;
        $display("SRAM fault %s %s at %0.3f ns in band %0d bank %0d, run %0d", fault_kind,
                 fault_armed ? "present" : "gone", $realtime, band_number, bank_number, runs);
      end
    end

  // Changes of the enables, judged once their time step has settled
  always @(A_BIST_EN) begin : a_enable_change
    realtime changed_at;
    changed_at = $realtime;
    if (a_started) begin
      #0.001;
      if (A_CLK !== A_BIST_CLK)
        $error("%m: A_CLK and A_BIST_CLK differ where A_BIST_EN changed");
      if (a_edge_time != changed_at) begin
        if (A_BIST_EN === 1'b0 && A_MEN !== 1'b1 && A_BIST_MEN !== 1'b1)
          a_dropped = 1'b1;
        else
          $error("%m: A_BIST_EN changed to %b at %0.3f ns, away from a rising edge of A_CLK", A_BIST_EN, changed_at);
      end
    end
  end

  always @(B_BIST_EN) begin : b_enable_change
    realtime changed_at;
    changed_at = $realtime;
    if (b_started) begin
      #0.001;
      if (B_CLK !== B_BIST_CLK)
        $error("%m: B_CLK and B_BIST_CLK differ where B_BIST_EN changed");
      if (b_edge_time != changed_at) begin
        if (B_BIST_EN === 1'b0 && B_MEN !== 1'b1 && B_BIST_MEN !== 1'b1)
          b_dropped = 1'b1;
        else
          $error("%m: B_BIST_EN changed to %b at %0.3f ns, away from a rising edge of B_CLK", B_BIST_EN, changed_at);
      end
    end
  end

endmodule
