// Reference model of drz_top at its ports and registers
package drz_model_pkg;

  localparam int BANDS = 4;
  localparam int TILE_WIDTH = 64;
  localparam int TILE_HEIGHT = 32;
  localparam int QUADS = 512;
  localparam int FRACTION = 10;
  localparam longint VALUE_MAX = 64'd4194303;
  localparam longint WEIGHT_MAX = 64'd1023;
  localparam longint PIXEL_MAX = 64'd65535;
  localparam int HEADER_BEATS = 7;

  // Stream timing in clk edges. rst_n is released between edges, so the
  // clear sweep may end one edge later than its 530 cycles. TILE_COUNT
  // counts inside the core, near the last drain read.
  localparam int FIRST_BEAT_DELAY = 19;
  localparam int FLUSH_CYCLES = 512;
  localparam int CLEAR_LEAST = 512;
  localparam int CLEAR_MOST = 531;
  localparam int TILE_COUNT_DELAY = 519;

  // Ring
  localparam logic [7:0] NODE_ADDRESS = 8'h3A;
  localparam int RING_LATENCY = 6;
  localparam int RING_SPACING = 16;
  localparam int RING_QUIET_AFTER_RESET = 20;

  // Registers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_FRAME_SIZE = 2;
  localparam int REG_FRAMES = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_TILE_COUNT = 5;
  localparam int REG_FRAME_COUNT = 6;
  localparam int REGISTERS = 7;
  localparam logic [31:0] ID_VALUE = 32'h445A_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_1222;
  localparam logic [31:0] FRAMES_RESET = 32'h0000_0010;

  // The registers see stream events a few cycles after the ports do, so a
  // read accepts the value held this long (ns) either side of such an event.
  localparam realtime EVENT_SLACK = 300.0;
  localparam realtime NEVER = 1.0e30;

  typedef enum int {
    CORE_RESET,
    CORE_CLEARING,
    CORE_SEARCH,
    CORE_TILE,
    CORE_FLUSH
  } core_state_e;

  typedef enum int {
    RING_EXACT,
    RING_DATA,
    RING_STATUS
  } ring_kind_e;

  typedef struct {
    logic [63:0] data;
    bit user;
    bit last;
    int gap;
  } stream_beat_t;

  typedef struct {
    longint due;
    int tile;
    int quad;
    logic [255:0] data;
    logic [15:0] user;
  } output_beat_t;

  typedef struct {
    realtime stamp;
    logic [31:0] value;
    realtime fuzz;
  } register_change_t;

  typedef struct {
    bit valid;
    logic [7:0] data;
    ring_kind_e kind;
    longint start;
    int index;
    longint closes;
  } ring_expect_t;

  // Xorshift generator, so that runs repeat whatever the simulator's seeding
  class drz_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1;
      repeat (8)
        void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(next() & 32'h00FF_FFFF) / 16777216.0;
    endfunction
  endclass

  // One input frame: seven header words and W x H pixel words per lane
  class drz_frame;
    int width;
    int height;
    bit tile_start;
    logic [15:0] header [HEADER_BEATS][BANDS];
    logic [63:0] pixel [];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      tile_start = 0;
      pixel = new[width * height];
      for (int n = 0; n < HEADER_BEATS; n++)
        for (int b = 0; b < BANDS; b++)
          header[n][b] = '0;
      foreach (pixel[i])
        pixel[i] = '0;
    endfunction

    static function logic [15:0] fixed(real value, int fraction);
      real scaled;
      longint rounded;
      scaled = value * real'(longint'(1) << fraction);
      rounded = longint'(scaled);
      if (rounded > 32767)
        rounded = 32767;
      if (rounded < -32768)
        rounded = -32768;
      return rounded[15:0];
    endfunction

    function void place(int band, real origin_x, real origin_y, real x_per_column, real y_per_column,
                        real x_per_row, real y_per_row, int weight);
      header[0][band] = fixed(origin_x, 8);
      header[1][band] = fixed(origin_y, 8);
      header[2][band] = fixed(x_per_column, 13);
      header[3][band] = fixed(y_per_column, 13);
      header[4][band] = fixed(x_per_row, 13);
      header[5][band] = fixed(y_per_row, 13);
      header[6][band][5:0] = weight[5:0];
    endfunction

    // Scale and rotation about the patch centre, which lands on (centre_x, centre_y)
    function void place_rotated(int band, real centre_x, real centre_y, real scale, real degrees, int weight);
      real radians;
      real along_x;
      real along_y;
      radians = degrees * 3.14159265358979 / 180.0;
      along_x = scale * $cos(radians);
      along_y = scale * $sin(radians);
      place(band,
            centre_x - along_x * (width - 1) / 2.0 + along_y * (height - 1) / 2.0,
            centre_y - along_y * (width - 1) / 2.0 - along_x * (height - 1) / 2.0,
            along_x, along_y, -along_y, along_x, weight);
    endfunction

    function void fill(drz_random rng, int band, int low, int high, int bad_percent);
      foreach (pixel[i]) begin
        logic [15:0] word;
        word = rng.next();
        word[11:0] = rng.range(low, high);
        word[12] = rng.percent(bad_percent);
        pixel[i][16*band +: 16] = word;
      end
    endfunction

    function void fill_all(drz_random rng, int low, int high, int bad_percent);
      for (int b = 0; b < BANDS; b++)
        fill(rng, b, low, high, bad_percent);
    endfunction

    // Bits that the block must ignore get random values
    function void scramble(drz_random rng);
      for (int b = 0; b < BANDS; b++) begin
        logic [15:0] noise;
        noise = rng.next();
        header[6][b][14:6] = noise[14:6];
        if (b != 0)
          header[6][b][15] = noise[15];
      end
    endfunction

    function int beat_count();
      return HEADER_BEATS + width * height;
    endfunction

    function stream_beat_t beat(int index);
      stream_beat_t result;
      result.gap = 0;
      if (index < HEADER_BEATS) begin
        for (int b = 0; b < BANDS; b++)
          result.data[16*b +: 16] = header[index][b];
        if (index == HEADER_BEATS - 1)
          result.data[15] = tile_start;
        result.user = index == 0;
        result.last = 0;
      end else begin
        result.data = pixel[index - HEADER_BEATS];
        result.user = 0;
        result.last = index == beat_count() - 1;
      end
      return result;
    endfunction
  endclass

  // Values a register held, for checking reads that cross clock domains
  class drz_register_history;
    register_change_t change [$];

    function void note(realtime stamp, logic [31:0] value, realtime fuzz);
      register_change_t entry;
      if (change.size() > 0 && change[change.size() - 1].value == value)
        return;
      entry.stamp = stamp;
      entry.value = value;
      entry.fuzz = fuzz;
      change.push_back(entry);
      while (change.size() > 512)
        void'(change.pop_front());
    endfunction

    function bit held(logic [31:0] value, logic [31:0] care, realtime low, realtime high);
      for (int i = 0; i < change.size(); i++) begin
        realtime since;
        realtime upto;
        since = change[i].stamp - change[i].fuzz;
        upto = (i + 1 < change.size()) ? change[i + 1].stamp + change[i + 1].fuzz : NEVER;
        if (since <= high && upto >= low && ((change[i].value ^ value) & care) == 0)
          return 1;
      end
      return 0;
    endfunction
  endclass

  // The core: stream framing, arithmetic, banks, drain and registers. We
  // step it once per clk edge with the beat that was accepted there, and it
  // answers with what the ports must show after that edge.
  class drz_model;
    int unsigned value_sum [BANDS][TILE_HEIGHT][TILE_WIDTH];
    int unsigned weight_sum [BANDS][TILE_HEIGHT][TILE_WIDTH];

    core_state_e state;
    longint cycle;
    realtime now;
    int clear_cycles;
    int flush_left;

    // Step search
    int header_count;
    longint header_first_cycle;
    logic [15:0] search_header [HEADER_BEATS][BANDS];

    // Tile in progress
    logic [15:0] frame_header [HEADER_BEATS][BANDS];
    int tile_width;
    int tile_height;
    int tile_frames;
    int frame_index;
    int header_index;
    int pixel_index;
    int tile_number;
    realtime tile_start_time;
    longint tile_first_cycle [$];

    // Output
    output_beat_t pending [$];
    logic [255:0] shown_data;
    logic [15:0] shown_user;
    int shown_tile;
    int shown_quad;
    bit expect_valid;

    // Registers, as written and as in effect
    logic [31:0] control;
    logic [31:0] frame_size;
    logic [31:0] frames;
    bit enable;
    int width;
    int height;
    int frame_limit;
    bit staged_control;
    bit staged_size;
    bit staged_frames;
    bit control_open;
    bit framing_error;
    logic [3:0] overflow;
    logic [31:0] status_unsure;
    realtime status_event [9];
    logic [15:0] tile_count;
    logic [15:0] frame_count;
    longint tile_count_due [$];
    drz_register_history history [REGISTERS];
    bit alternative_valid [REGISTERS];
    logic [31:0] alternative [REGISTERS];
    logic [31:0] alternative_data [REGISTERS];

    // Core reset intervals
    realtime reset_fall [$];
    realtime reset_rise [$];

    // Statistics and stimulus faults
    int beats_checked;
    int tiles_drained;
    int tiles_aborted;
    int pixels_taken;
    int overflow_events;
    string fault [$];

    function new();
      for (int r = 0; r < REGISTERS; r++) begin
        history[r] = new();
        alternative_valid[r] = 0;
        alternative[r] = '0;
        alternative_data[r] = '0;
      end
      for (int n = 0; n < 9; n++)
        status_event[n] = -NEVER;
      state = CORE_RESET;
      cycle = 0;
      now = 0.0;
      clear_cycles = 0;
      flush_left = 0;
      header_count = 0;
      header_first_cycle = 0;
      tile_number = 0;
      tile_start_time = -NEVER;
      shown_data = '0;
      shown_user = '0;
      shown_tile = 0;
      shown_quad = 0;
      expect_valid = 0;
      beats_checked = 0;
      tiles_drained = 0;
      tiles_aborted = 0;
      pixels_taken = 0;
      overflow_events = 0;
      clear_banks();
      reset_registers();
    endfunction

    function void clear_banks();
      for (int b = 0; b < BANDS; b++)
        for (int y = 0; y < TILE_HEIGHT; y++)
          for (int x = 0; x < TILE_WIDTH; x++) begin
            value_sum[b][y][x] = 0;
            weight_sum[b][y][x] = 0;
          end
    endfunction

    function void reset_registers();
      control = CONTROL_RESET;
      frame_size = FRAME_SIZE_RESET;
      frames = FRAMES_RESET;
      enable = 1;
      width = FRAME_SIZE_RESET[7:0];
      height = FRAME_SIZE_RESET[15:8];
      frame_limit = FRAMES_RESET[4:0];
      staged_control = 0;
      staged_size = 0;
      staged_frames = 0;
      control_open = 0;
      framing_error = 0;
      overflow = '0;
      status_unsure = '0;
      tile_count = '0;
      frame_count = '0;
      tile_count_due.delete();
      for (int r = 0; r < REGISTERS; r++)
        alternative_valid[r] = 0;
    endfunction

    function bit tile_in_progress();
      return state == CORE_TILE;
    endfunction

    function logic [31:0] register(int address);
      case (address)
        REG_ID:          return ID_VALUE;
        REG_CONTROL:     return control;
        REG_FRAME_SIZE:  return frame_size;
        REG_FRAMES:      return frames;
        REG_STATUS:      return {23'b0, tile_in_progress(), overflow, 3'b0, framing_error};
        REG_TILE_COUNT:  return {16'b0, tile_count};
        REG_FRAME_COUNT: return {16'b0, frame_count};
        default:         return '0;
      endcase
    endfunction

    function void note_registers(realtime stamp, realtime fuzz);
      for (int r = 0; r < REGISTERS; r++)
        history[r].note(stamp, register(r), fuzz);
    endfunction

    // Core reset
    function void reset_assert(realtime stamp);
      now = stamp;
      state = CORE_RESET;
      reset_fall.push_back(stamp);
      reset_rise.push_back(NEVER);
      pending.delete();
      shown_data = '0;
      shown_user = '0;
      expect_valid = 0;
      header_count = 0;
      clear_banks();
      reset_registers();
      note_registers(stamp, 0.0);
    endfunction

    function void reset_release(realtime stamp);
      now = stamp;
      reset_rise[reset_rise.size() - 1] = stamp;
      state = CORE_CLEARING;
      clear_cycles = 0;
    endfunction

    function bit reset_between(realtime low, realtime high);
      foreach (reset_fall[i])
        if (reset_fall[i] <= high && reset_rise[i] >= low)
          return 1;
      return 0;
    endfunction

    function bit reset_since(realtime stamp);
      foreach (reset_fall[i])
        if (reset_fall[i] > stamp)
          return 1;
      return 0;
    endfunction

    // One rising edge of clk with rst_n high
    function void clock(bit accepted, logic [63:0] data, bit user, bit last, realtime stamp);
      cycle++;
      now = stamp;
      expect_valid = 0;
      while (tile_count_due.size() > 0 && tile_count_due[0] <= cycle) begin
        void'(tile_count_due.pop_front());
        tile_count++;
      end

      case (state)
        CORE_CLEARING: clear_cycles++;
        CORE_FLUSH: begin
          flush_left--;
          if (flush_left <= 0)
            state = CORE_SEARCH;
        end
        default: ;
      endcase

      if (accepted)
        take(data, user, last);

      if (pending.size() > 0 && pending[0].due == cycle) begin
        shown_data = pending[0].data;
        shown_user = pending[0].user;
        shown_tile = pending[0].tile;
        shown_quad = pending[0].quad;
        expect_valid = 1;
        void'(pending.pop_front());
      end

      note_registers(stamp, EVENT_SLACK);
    endfunction

    function void take(logic [63:0] data, bit user, bit last);
      case (state)
        CORE_SEARCH: search(data, user);
        CORE_TILE:   stack(data, user, last);
        default: ;
      endcase
    endfunction

    function void search(logic [63:0] data, bit user);
      if (user) begin
        header_count = 0;
        header_first_cycle = cycle;
      end else if (header_count == 0) begin
        return;
      end
      for (int b = 0; b < BANDS; b++)
        search_header[header_count][b] = data[16*b +: 16];
      header_count++;
      if (header_count == HEADER_BEATS) begin
        header_count = 0;
        if (data[15])
          start_tile();
      end
    endfunction

    function void start_tile();
      frame_header = search_header;
      tile_width = width;
      tile_height = height;
      tile_frames = frame_limit;
      frame_index = 0;
      header_index = HEADER_BEATS;
      pixel_index = 0;
      tile_number++;
      tile_start_time = now;
      tile_first_cycle.push_back(header_first_cycle);
      state = CORE_TILE;
    endfunction

    function void stack(logic [63:0] data, bit user, bit last);
      bit final_pixel;
      if (header_index < HEADER_BEATS) begin
        if (user != (header_index == 0) || last || (header_index == HEADER_BEATS - 1 && data[15])) begin
          abort();
          return;
        end
        for (int b = 0; b < BANDS; b++)
          frame_header[header_index][b] = data[16*b +: 16];
        header_index++;
        if (header_index == HEADER_BEATS)
          pixel_index = 0;
        return;
      end

      final_pixel = pixel_index == tile_width * tile_height - 1;
      if (user || last != final_pixel) begin
        abort();
        return;
      end
      drop(pixel_index % tile_width, pixel_index / tile_width, data);
      pixel_index++;
      pixels_taken++;
      if (final_pixel) begin
        frame_count++;
        frame_index++;
        if (frame_index == tile_frames)
          drain();
        else
          header_index = 0;
      end
    endfunction

    static function longint position(logic [15:0] origin, logic [15:0] per_column, logic [15:0] per_row,
                                     int column, int row);
      longint value;
      value = (longint'($signed(origin)) <<< 5)
            + longint'(column) * longint'($signed(per_column))
            + longint'(row) * longint'($signed(per_row));
      value = value & 64'h00FF_FFFF;
      if (value >= 64'h0080_0000)
        value = value - 64'h0100_0000;
      return value;
    endfunction

    static function longint cell_weight(longint fw, longint area);
      return (fw * area + (longint'(1) << (2 * FRACTION - 1))) >>> (2 * FRACTION);
    endfunction

    function void drop(int column, int row, logic [63:0] data);
      for (int b = 0; b < BANDS; b++) begin
        logic [15:0] word;
        longint pixel;
        longint fw;
        longint x;
        longint y;
        longint xi;
        longint yi;
        longint fx;
        longint fy;
        word = data[16*b +: 16];
        if (word[12])
          continue;
        pixel = word[11:0];
        fw = frame_header[6][b][5:0];
        x = position(frame_header[0][b], frame_header[2][b], frame_header[4][b], column, row);
        y = position(frame_header[1][b], frame_header[3][b], frame_header[5][b], column, row);
        xi = x >>> 13;
        yi = y >>> 13;
        fx = (x >>> (13 - FRACTION)) & ((longint'(1) << FRACTION) - 1);
        fy = (y >>> (13 - FRACTION)) & ((longint'(1) << FRACTION) - 1);
        for (int p = 0; p < 2; p++)
          for (int q = 0; q < 2; q++) begin
            longint cx;
            longint cy;
            longint area;
            longint w;
            cx = xi + q;
            cy = yi + p;
            if (cx < 0 || cx >= TILE_WIDTH || cy < 0 || cy >= TILE_HEIGHT)
              continue;
            area = (p == 1 ? fy : (longint'(1) << FRACTION) - fy) * (q == 1 ? fx : (longint'(1) << FRACTION) - fx);
            w = cell_weight(fw, area);
            if (w == 0)
              continue;
            add(b, int'(cy), int'(cx), pixel * w, w);
          end
      end
    endfunction

    // Saturating add. A sum that lands exactly on all ones has not been
    // clipped, and the specification leaves open whether that sets the
    // overflow bit, so the bit is accepted either way in that case.
    function void add(int band, int row, int column, longint value, longint weight);
      longint new_value;
      longint new_weight;
      new_value = longint'(value_sum[band][row][column]) + value;
      new_weight = longint'(weight_sum[band][row][column]) + weight;
      if (new_value > VALUE_MAX || new_weight > WEIGHT_MAX) begin
        overflow[band] = 1;
        status_unsure[4 + band] = 0;
        status_event[4 + band] = now;
        overflow_events++;
      end else if ((new_value == VALUE_MAX || new_weight == WEIGHT_MAX) && !overflow[band]) begin
        status_unsure[4 + band] = 1;
        status_event[4 + band] = now;
      end
      if (new_value > VALUE_MAX)
        new_value = VALUE_MAX;
      if (new_weight > WEIGHT_MAX)
        new_weight = WEIGHT_MAX;
      value_sum[band][row][column] = new_value;
      weight_sum[band][row][column] = new_weight;
    endfunction

    function void drain();
      for (int k = 0; k < QUADS; k++) begin
        output_beat_t beat;
        int i;
        int j;
        i = k % 32;
        j = k / 32;
        beat.due = cycle + FIRST_BEAT_DELAY + k;
        beat.tile = tile_number;
        beat.quad = k;
        beat.data = '0;
        beat.user = '0;
        for (int b = 0; b < BANDS; b++)
          for (int p = 0; p < 2; p++)
            for (int q = 0; q < 2; q++) begin
              longint value;
              longint weight;
              longint pixel;
              value = value_sum[b][2*j + p][2*i + q];
              weight = weight_sum[b][2*j + p][2*i + q];
              if (weight == 0) begin
                beat.user[4*b + 2*p + q] = 1;
              end else begin
                pixel = (16 * value) / weight;
                if (pixel > PIXEL_MAX)
                  pixel = PIXEL_MAX;
                beat.data[64*b + 16*(2*p + q) +: 16] = pixel[15:0];
              end
            end
        pending.push_back(beat);
      end
      clear_banks();
      tile_count_due.push_back(cycle + TILE_COUNT_DELAY);
      tiles_drained++;
      finish_tile();
    endfunction

    function void abort();
      framing_error = 1;
      status_unsure[0] = 0;
      status_event[0] = now;
      clear_banks();
      tiles_aborted++;
      finish_tile();
    endfunction

    function void finish_tile();
      state = CORE_FLUSH;
      flush_left = FLUSH_CYCLES;
      if (staged_control)
        enable = control[0];
      if (staged_size) begin
        width = frame_size[7:0];
        height = frame_size[15:8];
      end
      if (staged_frames)
        frame_limit = frames[4:0];
      staged_control = 0;
      staged_size = 0;
      staged_frames = 0;
    endfunction

    // Port expectations after the edge just clocked
    function string check(logic ready, logic valid, logic [255:0] data, logic [15:0] user);
      bit want_ready;
      bit care;
      string message;
      message = "";
      care = 1;
      want_ready = 0;
      case (state)
        CORE_CLEARING: begin
          care = 0;
          if (ready === 1'b1) begin
            // Interpretation: the clear sweep covers 512 addresses, one a cycle,
            // with s_axis_tready low, as the drain and the abort do.
            if (clear_cycles < CLEAR_LEAST)
              message = $sformatf("s_axis_tready rose %0d cycles after rst_n was released, before a 512-cycle clear sweep could end",
                                  clear_cycles);
            state = CORE_SEARCH;
          end else if (ready !== 1'b0) begin
            message = "s_axis_tready is unknown during the clear sweep";
          end else if (clear_cycles > CLEAR_MOST) begin
            message = $sformatf("s_axis_tready still low %0d cycles after rst_n was released (at most 530)", clear_cycles);
            state = CORE_SEARCH;
            care = 0;
          end
        end
        CORE_SEARCH: begin
          want_ready = enable;
          care = !control_open;
        end
        CORE_TILE:  want_ready = 1;
        CORE_FLUSH: want_ready = 0;
        default:    want_ready = 0;
      endcase

      if (message == "" && care && ready !== want_ready)
        message = $sformatf("s_axis_tready is %b, expected %b (%s, %0d flush cycles left)",
                            ready, want_ready, state.name(), flush_left);
      if (message == "" && valid !== expect_valid)
        message = expect_valid ? $sformatf("m_axis_tvalid low where tile %0d beat %0d is due", shown_tile, shown_quad)
                               : $sformatf("m_axis_tvalid is %b where no beat is due", valid);
      if (message == "" && (data !== shown_data || user !== shown_user))
        message = describe(data, user);
      if (expect_valid)
        beats_checked++;
      return message;
    endfunction

    function string describe(logic [255:0] data, logic [15:0] user);
      int i;
      int j;
      i = shown_quad % 32;
      j = shown_quad / 32;
      for (int b = 0; b < BANDS; b++)
        for (int p = 0; p < 2; p++)
          for (int q = 0; q < 2; q++) begin
            int field;
            int flag;
            field = 64*b + 16*(2*p + q);
            flag = 4*b + 2*p + q;
            if (data[field +: 16] !== shown_data[field +: 16] || user[flag] !== shown_user[flag])
              return $sformatf("%s tile %0d beat %0d band %0d cell (%0d, %0d): expected pixel %0d hole %0b, seen %0d hole %0b",
                               expect_valid ? "output" : "held output", shown_tile, shown_quad, b, 2*i + q, 2*j + p,
                               shown_data[field +: 16], shown_user[flag], data[field +: 16], user[flag]);
          end
      return "output differs";
    endfunction

    // Register writes from the ring, seen done between request and reply
    function void write_register(int address, logic [31:0] data, realtime request, realtime reply, realtime stamp);
      if (address == REG_CONTROL)
        control_open = 0;
      if (address < REGISTERS)
        alternative_valid[address] = 0;
      // A later core reset restores the register whatever the write did
      if (reset_since(request))
        return;
      store(address, data, request, reply);
      note_registers(stamp, stamp - request);
    endfunction

    function void store(int address, logic [31:0] data, realtime request, realtime reply);
      case (address)
        REG_CONTROL: begin
          control = {31'b0, data[0]};
          staged_control = settle(REG_CONTROL, request, reply);
          if (!staged_control)
            enable = control[0];
        end
        REG_FRAME_SIZE: begin
          frame_size = {16'b0, data[15:8] == 0 ? 8'd1 : data[15:8], data[7:0] == 0 ? 8'd1 : data[7:0]};
          staged_size = settle(REG_FRAME_SIZE, request, reply);
          if (!staged_size) begin
            width = frame_size[7:0];
            height = frame_size[15:8];
          end
        end
        REG_FRAMES: begin
          frames = {27'b0, data[4:0] == 0 ? 5'd1 : data[4:0] > 16 ? 5'd16 : data[4:0]};
          staged_frames = settle(REG_FRAMES, request, reply);
          if (!staged_frames)
            frame_limit = frames[4:0];
        end
        REG_STATUS: begin
          if (data[0]) begin
            status_unsure[0] = status_event[0] >= request - EVENT_SLACK;
            framing_error = 0;
          end
          for (int b = 0; b < BANDS; b++)
            if (data[4 + b]) begin
              status_unsure[4 + b] = status_event[4 + b] >= request - EVENT_SLACK;
              overflow[b] = 0;
            end
        end
        default: ;
      endcase
    endfunction

    // 1 when the write waits for the end of the tile in progress. A tile
    // that starts during the write leaves its order free, unless the write
    // enables a stream that was disabled, so the tile must follow it.
    function bit settle(int address, realtime request, realtime reply);
      if (tile_start_time >= request - 20.0 && !(address == REG_CONTROL && !enable))
        fault.push_back($sformatf("stimulus: a configuration write between %0.1f and %0.1f ns met the start of a tile, whose order is free",
                                  request, reply));
      return state == CORE_TILE;
    endfunction

    function void write_refused(int address);
      if (address == REG_CONTROL)
        control_open = 0;
    endfunction

    // A write cut by rst_ring_n may or may not have been done
    function void write_cut(int address, logic [31:0] data);
      logic [31:0] saved_control;
      logic [31:0] saved_size;
      logic [31:0] saved_frames;
      bit saved_framing;
      logic [3:0] saved_overflow;
      if (address >= REGISTERS || address == REG_ID || address == REG_TILE_COUNT || address == REG_FRAME_COUNT)
        return;
      saved_control = control;
      saved_size = frame_size;
      saved_frames = frames;
      saved_framing = framing_error;
      saved_overflow = overflow;
      case (address)
        REG_CONTROL:    control = {31'b0, data[0]};
        REG_FRAME_SIZE: frame_size = {16'b0, data[15:8] == 0 ? 8'd1 : data[15:8], data[7:0] == 0 ? 8'd1 : data[7:0]};
        REG_FRAMES:     frames = {27'b0, data[4:0] == 0 ? 5'd1 : data[4:0] > 16 ? 5'd16 : data[4:0]};
        REG_STATUS: begin
          if (data[0])
            framing_error = 0;
          for (int b = 0; b < BANDS; b++)
            if (data[4 + b])
              overflow[b] = 0;
        end
        default: ;
      endcase
      alternative[address] = register(address);
      alternative_data[address] = data;
      alternative_valid[address] = alternative[address] != register_saved(address, saved_control, saved_size, saved_frames,
                                                                          saved_framing, saved_overflow);
      control = saved_control;
      frame_size = saved_size;
      frames = saved_frames;
      framing_error = saved_framing;
      overflow = saved_overflow;
      if (address == REG_CONTROL)
        control_open = alternative_valid[address];
    endfunction

    function logic [31:0] register_saved(int address, logic [31:0] saved_control, logic [31:0] saved_size,
                                         logic [31:0] saved_frames, bit saved_framing, logic [3:0] saved_overflow);
      case (address)
        REG_CONTROL:    return saved_control;
        REG_FRAME_SIZE: return saved_size;
        REG_FRAMES:     return saved_frames;
        REG_STATUS:     return {23'b0, tile_in_progress(), saved_overflow, 3'b0, saved_framing};
        default:        return '0;
      endcase
    endfunction

    function bit read_ok(int address, logic [31:0] value, realtime request, realtime reply);
      logic [31:0] care;
      if (address >= REGISTERS)
        return value == 0;
      if (alternative_valid[address] && value == alternative[address])
        return 1;
      care = address == REG_STATUS ? ~status_unsure : '1;
      return history[address].held(value, care, request, reply);
    endfunction

    // A done read settles what was left open
    function void resolve(int address, logic [31:0] value, realtime stamp);
      if (address >= REGISTERS)
        return;
      if (alternative_valid[address]) begin
        alternative_valid[address] = 0;
        if (value == alternative[address])
          store(address, alternative_data[address], stamp, stamp);
        if (address == REG_CONTROL)
          control_open = 0;
      end
      if (address == REG_STATUS && status_unsure != 0) begin
        if (status_unsure[0])
          framing_error = value[0];
        for (int b = 0; b < BANDS; b++)
          if (status_unsure[4 + b])
            overflow[b] = value[4 + b];
        status_unsure = '0;
      end
      note_registers(stamp, 0.0);
    endfunction
  endclass

  // One ring packet as the node received it
  class drz_ring_record;
    longint start;
    bit ours;
    bit write;
    bit closer;
    bit after_ring_reset;
    bit reported;
    bit done;
    bit finished;
    int address;
    logic [7:0] sent [$];
    logic [7:0] seen [$];
    logic [31:0] value;
    realtime request_time;
    realtime reply_time;

    function new(longint start);
      this.start = start;
      ours = 0;
      write = 0;
      closer = 0;
      after_ring_reset = 0;
      reported = 0;
      done = 0;
      finished = 0;
      address = 0;
      value = '0;
      request_time = NEVER;
      reply_time = NEVER;
    endfunction
  endclass

  // A packet that the bench sends
  class drz_ring_request;
    logic [7:0] bytes [$];
    int spacing;
    longint not_before;
    longint start;

    function new();
      spacing = RING_SPACING;
      not_before = 0;
      start = 0;
    endfunction
  endclass

  // The ring node: six-cycle pass-through, replies and their outcomes. Each
  // byte sampled on edge t is compared on edge t + 6. A reply's outcome is
  // checked against the core resets around it, and a done access is handed
  // to the core model.
  class drz_ring_model;
    drz_model core;
    real period;
    longint edge_count;
    realtime edge_time [longint];
    ring_expect_t pipe [$];
    bit checking;
    bit in_reset;
    int hold_edges;
    bit ignoring;
    drz_ring_record current;
    drz_ring_record records [longint];
    drz_ring_record open_records [$];
    longint last_ours_start;
    longint last_cut_edge;
    string errors [$];
    int bytes_checked;
    int accesses_done;
    int accesses_refused;
    int packets_dropped;

    function new(drz_model core, real period);
      this.core = core;
      this.period = period;
      edge_count = 0;
      checking = 0;
      in_reset = 0;
      hold_edges = 0;
      ignoring = 0;
      current = null;
      last_ours_start = -1000;
      last_cut_edge = -1000;
      bytes_checked = 0;
      accesses_done = 0;
      accesses_refused = 0;
      packets_dropped = 0;
    endfunction

    function ring_expect_t idle();
      ring_expect_t entry;
      entry.valid = 0;
      entry.data = '0;
      entry.kind = RING_EXACT;
      entry.start = 0;
      entry.index = 0;
      entry.closes = 0;
      return entry;
    endfunction

    function void reset_assert();
      checking = 1;
      in_reset = 1;
      // A write whose request may have been raised is left open, and the
      // handshake of a cut access may hold off the next one
      foreach (open_records[i]) begin
        drz_ring_record record;
        record = open_records[i];
        if (record.ours && !record.reported && record.sent.size() >= (record.write ? 7 : 2))
          last_cut_edge = edge_count;
        if (record.ours && record.write && record.sent.size() >= 7 && !record.reported)
          core.write_cut(record.address, {record.sent[5], record.sent[4], record.sent[3], record.sent[2]});
        if (record.ours && record.write && !record.reported && record.address == REG_CONTROL && record.sent.size() < 7)
          core.write_refused(REG_CONTROL);
        record.finished = 1;
      end
      open_records.delete();
      if (current != null)
        packets_dropped++;
      current = null;
      pipe.delete();
      for (int n = 0; n < RING_LATENCY; n++)
        pipe.push_back(idle());
    endfunction

    // The node leaves reset through a two-stage synchronizer
    function void reset_release();
      in_reset = 0;
      hold_edges = 2;
      ignoring = 1;
    endfunction

    function void sample(bit in_valid, logic [7:0] in_data, logic out_valid, logic [7:0] out_data, realtime stamp);
      edge_count++;
      edge_time[edge_count] = stamp;
      if (edge_time.exists(edge_count - 4096))
        edge_time.delete(edge_count - 4096);
      pipe.push_back(receive(in_valid, in_data));
      if (pipe.size() > RING_LATENCY)
        compare(pipe.pop_front(), out_valid, out_data);
    endfunction

    function ring_expect_t receive(bit valid, logic [7:0] data);
      ring_expect_t entry;
      int index;
      entry = idle();
      if (in_reset)
        return entry;
      if (hold_edges > 0) begin
        hold_edges--;
        return entry;
      end
      if (ignoring) begin
        if (!valid)
          ignoring = 0;
        return entry;
      end
      if (!valid) begin
        if (current != null)
          entry.closes = current.start;
        current = null;
        return entry;
      end

      if (current == null) begin
        current = new(edge_count);
        records[edge_count] = current;
        open_records.push_back(current);
        current.ours = data == NODE_ADDRESS;
        if (current.ours) begin
          current.closer = edge_count - last_ours_start < RING_SPACING;
          current.after_ring_reset = edge_count - last_cut_edge < RING_QUIET_AFTER_RESET;
          last_ours_start = edge_count;
        end
      end
      index = current.sent.size();
      current.sent.push_back(data);
      entry.valid = 1;
      entry.data = data;
      entry.start = current.start;
      entry.index = index;
      if (current.ours) begin
        if (index == 1) begin
          current.write = data[7];
          current.address = data[6:0];
          if (!current.write)
            current.request_time = edge_time[edge_count];
          if (current.write && current.address == REG_CONTROL)
            core.control_open = 1;
        end
        if (index == 6 && current.write)
          current.request_time = edge_time[edge_count];
        if (!current.write && index >= 2 && index <= 5)
          entry.kind = RING_DATA;
        if (index == 6)
          entry.kind = RING_STATUS;
      end
      return entry;
    endfunction

    function void error(string message);
      errors.push_back($sformatf("ring edge %0d: %s", edge_count, message));
    endfunction

    function void compare(ring_expect_t entry, logic out_valid, logic [7:0] out_data);
      drz_ring_record record;
      if (!checking)
        return;
      if (out_valid !== entry.valid) begin
        error($sformatf("ring_out_valid is %b, expected %b (byte %0d of the packet that started at edge %0d)",
                        out_valid, entry.valid, entry.index, entry.start));
        return;
      end
      if (!entry.valid) begin
        if (out_data !== 8'h00)
          error($sformatf("ring_out_data is %h while ring_out_valid is low", out_data));
        if (entry.closes != 0 && records.exists(entry.closes))
          finish(records[entry.closes]);
        return;
      end
      bytes_checked++;
      record = records[entry.start];
      record.seen.push_back(out_data);
      case (entry.kind)
        RING_EXACT:
          if (out_data !== entry.data)
            error($sformatf("byte %0d of the packet that started at edge %0d left as %h, expected %h unchanged",
                            entry.index, entry.start, out_data, entry.data));
        RING_DATA:
          if (entry.index == 2)
            record.reply_time = edge_time[edge_count];
        RING_STATUS:
          evaluate(record, out_data);
      endcase
    endfunction

    function void evaluate(drz_ring_record record, logic [7:0] status);
      bit done;
      bit must_refuse;
      bit must_serve;
      realtime request;
      realtime reply;
      logic [31:0] value;
      logic [7:0] sent;
      sent = record.sent[6];
      if (status[7:2] !== sent[7:2])
        error($sformatf("status byte %h changed bits 7:2 of %h", status, sent));
      if (status[1:0] === 2'b01) begin
        done = 1;
      end else if (status[1:0] === 2'b10) begin
        done = 0;
      end else begin
        error($sformatf("status byte %h of the access at edge %0d has neither bit 0 nor bit 1 alone", status, record.start));
        done = 0;
      end
      // The reply is decided one cycle before its byte leaves, and a reset
      // after that is a reset after the access. A reset up to six cycles
      // before the request may still be seen through the synchronizer.
      request = record.request_time;
      reply = record.write ? edge_time[edge_count] : record.reply_time;
      must_refuse = core.reset_between(request + period, reply - period - 0.1);
      must_serve = !record.closer && !record.after_ring_reset
                && !core.reset_between(request - 6.0 * period, reply - period + 0.1);
      if (done && must_refuse)
        error($sformatf("%s of register %0d at edge %0d done although rst_n met it between request and reply",
                        record.write ? "write" : "read", record.address, record.start));
      if (!done && must_serve)
        error($sformatf("%s of register %0d at edge %0d answered with bit 1 although nothing stood in its way",
                        record.write ? "write" : "read", record.address, record.start));
      value = {record.seen[5], record.seen[4], record.seen[3], record.seen[2]};
      record.value = value;
      if (record.write) begin
        if (done)
          core.write_register(record.address, {record.sent[5], record.sent[4], record.sent[3], record.sent[2]},
                              request, reply, edge_time[edge_count]);
        else
          core.write_refused(record.address);
      end else if (done) begin
        if (!core.read_ok(record.address, value, request, reply))
          error($sformatf("read of register %0d at edge %0d returned %h, a value it did not hold", record.address,
                          record.start, value));
        else
          core.resolve(record.address, value, edge_time[edge_count]);
      end else begin
        // Interpretation: a refused read leaves its data bytes as sent
        for (int n = 2; n <= 5; n++)
          if (record.seen[n] !== record.sent[n])
            error($sformatf("refused read at edge %0d changed data byte %0d from %h to %h", record.start, n,
                            record.sent[n], record.seen[n]));
      end
      record.done = done;
      record.reported = 1;
      if (done)
        accesses_done++;
      else
        accesses_refused++;
    endfunction

    // A write packet that ends before byte 6 does nothing. A read packet
    // that ends early loses its reply, so its data bytes are left free.
    function void finish(drz_ring_record record);
      if (record.finished)
        return;
      record.finished = 1;
      if (record.ours && !record.reported && record.write)
        core.write_refused(record.address);
      foreach (open_records[i])
        if (open_records[i] == record) begin
          open_records.delete(i);
          break;
        end
    endfunction
  endclass

endpackage
