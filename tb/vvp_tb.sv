// ============================================================================
// vvp_tb.sv  Self-checking top-level testbench of the projector
// ============================================================================
`timescale 1ns/1ps

module vvp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES = 4;
  localparam real CORE_PERIOD_NS = 40.0 * 5.0 / 23.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real FB_PERIOD_NS = 10.0;
  localparam real REFERENCE_PERIOD_NS = 40.0;

  localparam logic [1:0] SAMPLE = 2'b00;
  localparam logic [1:0] HEADER = 2'b01;
  localparam logic [1:0] RETIRE = 2'b10;
  localparam logic [1:0] FRAME_END = 2'b11;

  localparam int ADDRESS_PLL_CTRL = 'h000;
  localparam int ADDRESS_PLL_DIV = 'h001;
  localparam int ADDRESS_RING_STATUS = 'h002;
  localparam int ADDRESS_CORE_STATUS = 'h003;
  localparam int ADDRESS_TABLE_CTRL = 'h004;
  localparam int ADDRESS_GEOMETRY = 'h400;
  localparam int ADDRESS_GAIN_SHIFT = 'h100;

  localparam logic [15:0] PLL_DIV_FUNCTIONAL = 16'h25C5;   // R 5, F 92, D 2
  localparam logic [15:0] PLL_DIV_ALTERNATE = 16'h2585;    // R 5, F 88, D 2
  localparam logic [15:0] PLL_DIV_REJECTED = 16'h1234;

  localparam int RING_NODE_DELAY = 10;
  localparam int RING_NODES = 5;
  localparam int RING_LATENCY = RING_NODE_DELAY * RING_NODES;
  localparam int RING_PACKET_SPACING = 6;
  localparam int RING_CORE_SPACING = 16;

  localparam int VIEW_PIXELS = 4 * 2048;
  localparam int BF_RESET_UNCERTAIN_WORDS = 36;
  localparam int RETIRE_WORDS = 32;
  localparam int LOST_CYCLES_LIMIT = 32;

  localparam logic [1:0] SET_EXACT = 2'd0;
  localparam logic [1:0] SET_PAIR = 2'd1;
  localparam logic [1:0] SET_RANGE = 2'd2;

  localparam int STATE_DOWN = 0;
  localparam int STATE_UP = 1;
  localparam int STATE_UNKNOWN = 2;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================

  logic        bf_clk = 1'b0;
  logic        bf_rst_n = 1'b1;
  logic [15:0] bf_data [LANES] = '{default: '0};
  logic [7:0]  bf_law [LANES] = '{default: '0};
  logic [3:0]  bf_flags [LANES] = '{default: '0};
  logic        bf_valid [LANES] = '{default: 1'b0};
  logic        bf_ready [LANES];

  logic        fb_clk = 1'b0;
  logic        fb_rst_n = 1'b1;
  logic [31:0] fb_data;
  logic        fb_first;
  logic        fb_last;
  logic        fb_valid;
  logic        fb_ready = 1'b0;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  logic        pll_ref_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  // test_mode is high until the resets are first asserted: it takes the PLL
  // terms out of the core reset, so that the core reset sees an edge even
  // where a random start leaves the PLL enable low from time zero.
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  vvp dut (
    .bf_clk         (bf_clk),
    .bf_rst_n       (bf_rst_n),
    .bf0_data       (bf_data[0]),
    .bf0_law        (bf_law[0]),
    .bf0_flags      (bf_flags[0]),
    .bf0_valid      (bf_valid[0]),
    .bf0_ready      (bf_ready[0]),
    .bf1_data       (bf_data[1]),
    .bf1_law        (bf_law[1]),
    .bf1_flags      (bf_flags[1]),
    .bf1_valid      (bf_valid[1]),
    .bf1_ready      (bf_ready[1]),
    .bf2_data       (bf_data[2]),
    .bf2_law        (bf_law[2]),
    .bf2_flags      (bf_flags[2]),
    .bf2_valid      (bf_valid[2]),
    .bf2_ready      (bf_ready[2]),
    .bf3_data       (bf_data[3]),
    .bf3_law        (bf_law[3]),
    .bf3_flags      (bf_flags[3]),
    .bf3_valid      (bf_valid[3]),
    .bf3_ready      (bf_ready[3]),
    .fb_clk         (fb_clk),
    .fb_rst_n       (fb_rst_n),
    .fb_data        (fb_data),
    .fb_first       (fb_first),
    .fb_last        (fb_last),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .pll_ref_clk    (pll_ref_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name = "workload";
  real     period_ns = 10.0;
  real     bf_period_ns = 10.0;
  bit      trace = 1'b0;
  int      error_count = 0;
  bit      monitors_on = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s [%s] %s", now_text(), test_name, message);
  endfunction

  // A monitor of the partition ports can be bound into this bench. It
  // reports its figures when run_ending rises, and drives the count of its
  // errors, which reads zero where it is not bound: a pull-down, since a
  // plain wire reads random bits in a two-state simulator.
  bit          run_ending = 1'b0;
  tri0 [31:0]  partition_errors;

  function automatic int monitor_errors();
    return $isunknown(partition_errors) ? 0 : int'(partition_errors);
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE %s [%s] %s", now_text(), test_name, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Reset state seen by the bench
  // ==========================================================================

  realtime bf_reset_time = 0.0;
  realtime fb_reset_time = 0.0;
  realtime core_reset_time = 0.0;
  realtime ring_reset_time = 0.0;
  bit      pll_known_off = 1'b1;
  realtime pll_off_time = 0.0;
  int      core_state = STATE_DOWN;
  int      pll_state = STATE_DOWN;

  function automatic bit held(logic reset_n, realtime since);
    return !reset_n && $realtime - since >= 1.0;
  endfunction

  // Core domain held in reset for at least span
  function automatic bit core_down_for(real span);
    return (!core_rst_n && $realtime - core_reset_time >= span)
           || (!ring_rst_n && $realtime - ring_reset_time >= span)
           || (pll_known_off && $realtime - pll_off_time >= span);
  endfunction

  function automatic bit core_definitely_down();
    return core_down_for(1.0);
  endfunction

  function automatic string reset_text();
    string text;
    text = "";
    if (held(bf_rst_n, bf_reset_time))
      text = {text, $sformatf(" bf_rst_n low for %0.1f ns", $realtime - bf_reset_time)};
    if (held(fb_rst_n, fb_reset_time))
      text = {text, $sformatf(" fb_rst_n low for %0.1f ns", $realtime - fb_reset_time)};
    if (held(core_rst_n, core_reset_time))
      text = {text, $sformatf(" core_rst_n low for %0.1f ns", $realtime - core_reset_time)};
    if (held(ring_rst_n, ring_reset_time))
      text = {text, $sformatf(" ring_rst_n low for %0.1f ns", $realtime - ring_reset_time)};
    if (pll_known_off && $realtime - pll_off_time >= 1.0)
      text = {text, " PLL disabled"};
    return text;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #0.25;
    forever begin
      bf_clk = 1'b1;
      #(bf_period_ns / 2.0);
      bf_clk = 1'b0;
      #(bf_period_ns / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      fb_clk = 1'b1;
      #(FB_PERIOD_NS / 2.0);
      fb_clk = 1'b0;
      #(FB_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.9;
    forever begin
      pll_ref_clk = 1'b1;
      #(REFERENCE_PERIOD_NS / 2.0);
      pll_ref_clk = 1'b0;
      #(REFERENCE_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Data types
  // ==========================================================================

  // A view pixel is predicted as one value, one of two values, or a range,
  // because ring writes and resets leave some samples undecided.
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] low;
    logic [7:0] high;
  } pixel_set_t;

  typedef struct packed {
    logic [3:0]  flags;
    logic [15:0] data;
    logic [7:0]  law;
    logic [63:0] entry;
    logic [63:0] entry_alternative;
    logic        entry_ambiguous;
    logic        entry_deferred;
    logic        gain_ambiguous;
    logic [31:0] sequence_number;
  } model_word_t;

  // Undo log of the view writes of recent words, for input FIFO flushes
  typedef struct packed {
    logic [31:0] sequence_number;
    logic [15:0] pixel;
    pixel_set_t  prior;
    pixel_set_t  written;
  } write_record_t;

  typedef struct packed {
    pixel_set_t [3:0] bytes;
    logic             first;
    logic             last;
    logic [15:0]      packet;
    logic [15:0]      word;
  } expected_word_t;

  typedef struct packed {
    logic [3:0]  flags;
    logic [15:0] data;
    logic [7:0]  law;
  } bf_word_t;

  typedef struct packed {
    logic [31:0] bytes;
    logic [31:0] expected;
    logic [31:0] mask;
    logic        optional;
    logic        core_access;
    logic [2:0]  node;
    logic [2:0]  length;
    logic        refused;
    logic [15:0] tag;
  } ring_packet_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // The model is a class, so the simulator builds each of its procedures once.
  // It reads no bench or DUT signal, because class code can see stale net values
  // in Verilator.
  class projector_model;

    // Geometry table and gain registers
    logic [63:0]    geometry_now [256];
    logic [63:0]    geometry_previous [256];
    bit             geometry_window [256];
    bit             geometry_known [256];
    logic [15:0]    geometry_staged [3];
    int             gain_points = 16;
    logic [11:0]    gain_now [LANES][256];
    logic [11:0]    gain_previous [LANES][256];
    logic [3:0]     gain_shift_now [LANES];
    logic [3:0]     gain_shift_previous [LANES];
    bit             gain_window [LANES];

    // Lanes
    pixel_set_t     view_pixel [LANES][VIEW_PIXELS];
    logic [15:0]    retire_count [LANES];
    bit             have_header [LANES];
    logic [63:0]    lane_entry [LANES];
    logic [63:0]    lane_entry_alternative [LANES];
    bit             lane_entry_ambiguous [LANES];
    logic [15:0]    lane_position [LANES];
    logic [1:0]     lane_leg_limit [LANES];
    int             lane_count [LANES];
    model_word_t    model_queue [LANES][$];
    write_record_t  write_log [LANES][$];
    bit             marker_mismatch = 1'b0;
    bit             marker_skipped = 1'b0;
    bit             table_valid = 1'b0;
    int             discarded [LANES];

    // Expected frame-buffer stream
    expected_word_t expected_stream [$];
    int             packet_start [$];
    int             packet_count = 0;
    int             frame_end_count = 0;
    int             fb_candidates [$];
    int             fb_words_seen = 0;

    // After a flush the next word is the first of a whole packet, of
    // packets fb_skip_low to fb_skip_high. Until fb_continue_until the old
    // packet may still go on, because the link side clears on its own edges.
    bit             fb_skip_open = 1'b0;
    int             fb_skip_low = 0;
    int             fb_skip_high = 0;
    realtime        fb_continue_until = 0.0;
    int             fb_resumed_packet = -1;

    // Root registers in the ring domain
    logic           pll_enable = 1'b0;
    logic [13:0]    pll_dividers = '0;
    logic           div_ignored = 1'b0;

    bit             trace = 1'b0;
    string          run_name = "";
    int             errors = 0;

    function void report(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, run_name, message);
    endfunction

    // Value sets
    function automatic logic [7:0] maximum8(logic [7:0] a, logic [7:0] b);
      return a > b ? a : b;
    endfunction

    function automatic pixel_set_t set_exact(logic [7:0] value);
      pixel_set_t result;
      result.kind = SET_EXACT;
      result.low = value;
      result.high = value;
      return result;
    endfunction

    function automatic pixel_set_t set_pair(logic [7:0] a, logic [7:0] b);
      pixel_set_t result;
      result.low = a < b ? a : b;
      result.high = a < b ? b : a;
      result.kind = result.low == result.high ? SET_EXACT : SET_PAIR;
      return result;
    endfunction

    function automatic pixel_set_t set_maximum(pixel_set_t a, pixel_set_t b);
      pixel_set_t result;
      if (a.kind == SET_EXACT) begin
        result.kind = b.kind;
        result.low = maximum8(a.low, b.low);
        result.high = maximum8(a.low, b.high);
      end
      else if (b.kind == SET_EXACT) begin
        result.kind = a.kind;
        result.low = maximum8(b.low, a.low);
        result.high = maximum8(b.low, a.high);
      end
      else begin
        result.kind = SET_RANGE;
        result.low = maximum8(a.low, b.low);
        result.high = maximum8(a.high, b.high);
      end
      if (result.low == result.high)
        result.kind = SET_EXACT;
      return result;
    endfunction

    function automatic pixel_set_t set_maybe(pixel_set_t a);
      pixel_set_t result;
      if (a.kind == SET_EXACT || (a.kind == SET_PAIR && a.low == 8'd0))
        return set_pair(8'd0, a.high);
      result.kind = SET_RANGE;
      result.low = 8'd0;
      result.high = a.high;
      return result;
    endfunction

    function automatic bit set_contains(pixel_set_t a, logic [7:0] value);
      case (a.kind)
        SET_EXACT: return value == a.low;
        SET_PAIR:  return value == a.low || value == a.high;
        default:   return value >= a.low && value <= a.high;
      endcase
    endfunction

    function automatic string set_text(pixel_set_t a);
      case (a.kind)
        SET_EXACT: return $sformatf("%02x", a.low);
        SET_PAIR:  return $sformatf("{%02x|%02x}", a.low, a.high);
        default:   return $sformatf("[%02x..%02x]", a.low, a.high);
      endcase
    endfunction

    // Ray, gain and pixel
    function automatic bit map_ray(logic [63:0] entry, int count, logic [1:0] leg_field,
                                   output int index_bin, output int depth_bin);
      longint start;
      longint step;
      longint depth_step;
      longint wall;
      longint m;
      longint x;
      longint z;
      longint d;
      int     legs;
      int     delay;
      start = longint'(entry[63:48]);
      step = longint'($signed(entry[47:32]));
      depth_step = longint'(entry[31:16]);
      wall = longint'(entry[15:8]) * 256;
      delay = int'(entry[7:0]);
      index_bin = 0;
      depth_bin = 0;
      if (count < delay)
        return 1'b0;
      m = longint'(count - delay);
      x = start + m * step;
      z = m * depth_step;
      if (wall == 0)
        return 1'b0;
      legs = leg_field == 2'd0 ? 3 : int'(leg_field);
      if (z >= 3 * wall || z >= longint'(legs) * wall)
        return 1'b0;
      if (z < wall)
        d = z;
      else if (z < 2 * wall)
        d = 2 * wall - z;
      else
        d = z - 2 * wall;
      index_bin = int'(x >>> 10);
      depth_bin = int'(d >>> 10);
      return index_bin >= 0 && index_bin <= 63;
    endfunction

    function automatic int gain_point(int k, int point, bit previous);
      return previous ? int'(gain_previous[k][point]) : int'(gain_now[k][point]);
    endfunction

    function automatic int gain_of(int k, int count, bit previous);
      int shift;
      int q;
      int f;
      int low_point;
      int high_point;
      shift = previous ? int'(gain_shift_previous[k]) : int'(gain_shift_now[k]);
      if (shift > 8)
        shift = 8;
      q = count >> shift;
      if (q >= gain_points - 1)
        return gain_point(k, gain_points - 1, previous);
      f = count & ((1 << shift) - 1);
      low_point = gain_point(k, q, previous);
      high_point = gain_point(k, q + 1, previous);
      return low_point + (((high_point - low_point) * f) >>> shift);
    endfunction

    function automatic logic [7:0] pixel_of(logic [15:0] data, int gain);
      int amplitude;
      int product;
      amplitude = int'($signed(data));
      if (amplitude == -32768)
        amplitude = 32767;
      else if (amplitude < 0)
        amplitude = -amplitude;
      product = (amplitude * gain) >> 15;
      return product > 255 ? 8'd255 : product[7:0];
    endfunction

    // Lane words
    function automatic void write_pixel(int k, int pixel, pixel_set_t value, logic [31:0] sequence_number);
      write_record_t record;
      record.sequence_number = sequence_number;
      record.pixel = pixel[15:0];
      record.prior = view_pixel[k][pixel];
      record.written = value;
      write_log[k].push_back(record);
      view_pixel[k][pixel] = set_maximum(view_pixel[k][pixel], value);
    endfunction

    // Pixel indices of one sample in the top, end and side views, or -1 where dropped
    function automatic void sample_pixels(int k, logic [63:0] entry, int count, output int pixels [3]);
      int index_bin;
      int depth_bin;
      int row;
      pixels = '{-1, -1, -1};
      if (!map_ray(entry, count, lane_leg_limit[k], index_bin, depth_bin))
        return;
      pixels[2] = (1024 + (index_bin >> 5) * 512 + ((index_bin & 31) << 4 | depth_bin >> 2)) * 4
                  + (depth_bin & 3);
      if (16'(lane_position[k] - retire_count[k]) >= 16'd32)
        return;
      row = int'(lane_position[k]) % 32;
      pixels[0] = (row << 4 | index_bin >> 2) * 4 + (index_bin & 3);
      pixels[1] = (512 + (row << 4 | depth_bin >> 2)) * 4 + (depth_bin & 3);
    endfunction

    function automatic void model_sample(int k, model_word_t word);
      int         count;
      int         pixels [3];
      int         alternative [3];
      pixel_set_t value;
      if (!have_header[k])
        return;
      count = lane_count[k];
      if (lane_count[k] < 65535)
        lane_count[k]++;
      if (word.flags[2])
        return;
      value = set_exact(pixel_of(word.data, gain_of(k, count, 1'b0)));
      if (word.gain_ambiguous)
        value = set_pair(value.low, pixel_of(word.data, gain_of(k, count, 1'b1)));
      sample_pixels(k, lane_entry[k], count, pixels);
      if (!lane_entry_ambiguous[k]) begin
        for (int v = 0; v < 3; v++)
          if (pixels[v] >= 0)
            write_pixel(k, pixels[v], value, word.sequence_number);
        return;
      end
      sample_pixels(k, lane_entry_alternative[k], count, alternative);
      for (int v = 0; v < 3; v++) begin
        if (pixels[v] >= 0 && pixels[v] == alternative[v]) begin
          write_pixel(k, pixels[v], value, word.sequence_number);
        end
        else begin
          if (pixels[v] >= 0)
            write_pixel(k, pixels[v], set_maybe(value), word.sequence_number);
          if (alternative[v] >= 0)
            write_pixel(k, alternative[v], set_maybe(value), word.sequence_number);
        end
      end
    endfunction

    function automatic void model_header(int k, model_word_t word);
      have_header[k] = 1'b1;
      lane_entry[k] = word.entry_deferred ? geometry_now[word.law] : word.entry;
      lane_entry_alternative[k] = word.entry_alternative;
      lane_entry_ambiguous[k] = word.entry_ambiguous && !word.entry_deferred;
      lane_position[k] = word.data;
      lane_leg_limit[k] = word.flags[3:2];
      lane_count[k] = 0;
    endfunction

    function automatic void model_lane_reset(int k);
      for (int p = 0; p < VIEW_PIXELS; p++)
        view_pixel[k][p] = set_exact(8'd0);
      retire_count[k] = '0;
      have_header[k] = 1'b0;
      lane_entry[k] = '0;
      lane_entry_alternative[k] = '0;
      lane_entry_ambiguous[k] = 1'b0;
      lane_position[k] = '0;
      lane_leg_limit[k] = '0;
      lane_count[k] = 0;
      for (int p = 0; p < 256; p++) begin
        gain_now[k][p] = 12'd256;
        gain_previous[k][p] = 12'd256;
      end
      gain_shift_now[k] = 4'd4;
      gain_shift_previous[k] = 4'd4;
      gain_window[k] = 1'b0;
      model_queue[k].delete();
      write_log[k].delete();
    endfunction

    // Readout and markers
    function automatic void model_readout(logic [1:0] kind);
      int             words;
      int             index;
      int             row;
      expected_word_t expected;
      pixel_set_t     merged;
      words = kind == FRAME_END ? 1024 : RETIRE_WORDS;
      row = int'(retire_count[0]) % 32;
      packet_start.push_back(expected_stream.size());
      for (int w = 0; w < words; w++) begin
        if (kind == FRAME_END)
          index = 1024 + w;
        else if (w < 16)
          index = row << 4 | w;
        else
          index = 512 + (row << 4 | (w - 16));
        for (int b = 0; b < 4; b++) begin
          merged = set_exact(8'd0);
          for (int k = 0; k < LANES; k++) begin
            merged = set_maximum(merged, view_pixel[k][index * 4 + b]);
            view_pixel[k][index * 4 + b] = set_exact(8'd0);
          end
          expected.bytes[b] = merged;
        end
        expected.first = w == 0;
        expected.last = w == words - 1;
        expected.packet = packet_count[15:0];
        expected.word = w[15:0];
        expected_stream.push_back(expected);
        if (trace)
          $display("TRACE predict %0d %0d %02x%02x%02x%02x %0d %0d %02x%02x%02x%02x", packet_count, w,
                   expected.bytes[3].low, expected.bytes[2].low, expected.bytes[1].low,
                   expected.bytes[0].low, expected.first, expected.last, expected.bytes[3].high,
                   expected.bytes[2].high, expected.bytes[1].high, expected.bytes[0].high);
      end
      if (kind == RETIRE)
        for (int k = 0; k < LANES; k++)
          retire_count[k]++;
      else
        frame_end_count++;
      packet_count++;
    endfunction

    function automatic bit marker_ahead(logic [15:0] number, logic [15:0] other);
      logic [15:0] distance;
      distance = other - number;
      return distance != 16'd0 && !distance[15];
    endfunction

    // Words wait in the input FIFOs while TABLE_VALID is 0
    function automatic void model_drain();
      logic [1:0]  kinds [LANES];
      logic [15:0] numbers [LANES];
      bit          marked [LANES];
      bit          behind [LANES];
      bit          any_behind;
      bit          all_marked;
      bit          numbers_equal;
      while (table_valid) begin
        all_marked = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          while (model_queue[k].size() > 0 && !model_queue[k][0].flags[1]) begin
            model_word_t word;
            word = model_queue[k].pop_front();
            if (word.flags[1:0] == HEADER)
              model_header(k, word);
            else
              model_sample(k, word);
          end
          marked[k] = model_queue[k].size() > 0;
          numbers[k] = marked[k] ? model_queue[k][0].data : '0;
          if (!marked[k])
            all_marked = 1'b0;
        end

        // Markers that are behind are discarded
        any_behind = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          behind[k] = 1'b0;
          for (int j = 0; j < LANES; j++)
            if (marked[k] && marked[j] && marker_ahead(numbers[k], numbers[j]))
              behind[k] = 1'b1;
        end
        for (int k = 0; k < LANES; k++)
          if (behind[k]) begin
            void'(model_queue[k].pop_front());
            discarded[k]++;
            marker_skipped = 1'b1;
            any_behind = 1'b1;
            if (trace)
              $display("TRACE discard %0d %0d", k, numbers[k]);
          end
        if (any_behind)
          continue;

        numbers_equal = numbers[1] == numbers[0] && numbers[2] == numbers[0] && numbers[3] == numbers[0];
        if (!all_marked || !numbers_equal)
          return;
        for (int k = 0; k < LANES; k++) begin
          model_word_t word;
          word = model_queue[k].pop_front();
          kinds[k] = word.flags[1:0];
        end
        if (kinds[1] != kinds[0] || kinds[2] != kinds[0] || kinds[3] != kinds[0])
          marker_mismatch = 1'b1;
        for (int k = 0; k < LANES; k++)
          write_log[k].delete();
        model_readout(kinds[0]);
      end
    endfunction

    function automatic void model_core_reset();
      for (int k = 0; k < LANES; k++)
        model_lane_reset(k);
      marker_mismatch = 1'b0;
      marker_skipped = 1'b0;
      table_valid = 1'b0;
      if (trace)
        $display("TRACE core_reset");
    endfunction

    // Words still in an input FIFO at a flush may or may not have been popped
    function automatic void model_input_flush(int k, int accepted);
      int first_uncertain;
      first_uncertain = accepted - BF_RESET_UNCERTAIN_WORDS;
      for (int r = write_log[k].size() - 1; r >= 0; r--)
        if (int'(write_log[k][r].sequence_number) >= first_uncertain)
          view_pixel[k][write_log[k][r].pixel] = write_log[k][r].prior;
      for (int r = 0; r < write_log[k].size(); r++)
        if (int'(write_log[k][r].sequence_number) >= first_uncertain)
          view_pixel[k][write_log[k][r].pixel] =
            set_maximum(view_pixel[k][write_log[k][r].pixel], set_maybe(write_log[k][r].written));
      write_log[k].delete();

      // Words behind a marker that waits for its partners are still in the FIFO
      model_queue[k].delete();
    endfunction

    // Frame-buffer stream matching

    function automatic int packet_length(int packet);
      if (packet + 1 < packet_start.size())
        return packet_start[packet + 1] - packet_start[packet];
      return packet < packet_start.size() ? expected_stream.size() - packet_start[packet] : 0;
    endfunction

    function automatic int packet_of(int index);
      return index < expected_stream.size() ? int'(expected_stream[index].packet) : packet_count;
    endfunction

    // A flush discards the rest of the packet that it cuts and up to extra
    // packets after it, or with through_predicted every packet predicted so
    // far. The link may carry on with the old packet until continue_until.
    function automatic void fb_expect_flush(int extra, bit through_predicted, realtime continue_until);
      int next;
      int low;
      int high;
      next = fb_candidates[0];
      foreach (fb_candidates[c])
        if (fb_candidates[c] < next)
          next = fb_candidates[c];
      if (next >= expected_stream.size() || expected_stream[next].first)
        low = packet_of(next);
      else
        low = packet_of(next) + 1;
      high = through_predicted ? packet_count : low + extra;
      if (fb_skip_open) begin
        if (low < fb_skip_low)
          fb_skip_low = low;
        if (high > fb_skip_high)
          fb_skip_high = high;
      end
      else begin
        fb_skip_low = low;
        fb_skip_high = high < low ? low : high;
      end
      fb_skip_open = 1'b1;
      fb_continue_until = continue_until;
    endfunction

    function automatic bit expected_matches(int index, logic [31:0] data, logic first, logic last);
      expected_word_t expected;
      if (index >= expected_stream.size())
        return 1'b0;
      expected = expected_stream[index];
      if (expected.first != first || expected.last != last)
        return 1'b0;
      for (int b = 0; b < 4; b++)
        if (!set_contains(expected.bytes[b], data[8 * b +: 8]))
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic string expected_text(int index);
      expected_word_t expected;
      if (index >= expected_stream.size())
        return "nothing";
      expected = expected_stream[index];
      return $sformatf("packet %0d word %0d %s %s %s %s first %0d last %0d", expected.packet, expected.word,
                       set_text(expected.bytes[3]), set_text(expected.bytes[2]), set_text(expected.bytes[1]),
                       set_text(expected.bytes[0]), expected.first, expected.last);
    endfunction

    function automatic void fb_observe(logic [31:0] data, logic first, logic last);
      int next [$];
      fb_words_seen++;
      if (fb_skip_open && $realtime <= fb_continue_until)
        foreach (fb_candidates[c])
          if (expected_matches(fb_candidates[c], data, first, last))
            next.push_back(fb_candidates[c] + 1);
      if (fb_skip_open && next.size() == 0) begin
        fb_resumed_packet = -1;
        for (int p = fb_skip_low; p <= fb_skip_high && p < packet_start.size(); p++)
          if (expected_matches(packet_start[p], data, first, last)) begin
            next.push_back(packet_start[p] + 1);
            if (fb_resumed_packet < 0)
              fb_resumed_packet = p;
          end
        if (next.size() == 0) begin
          report($sformatf("fb word %08x first %0d last %0d after a flush is not the first word of packets %0d to %0d",
                           data, first, last, fb_skip_low, fb_skip_high));
          next.push_back(fb_skip_low < packet_start.size() ? packet_start[fb_skip_low] + 1 : expected_stream.size());
        end
        fb_skip_open = 1'b0;
        fb_candidates = next;
        return;
      end
      if (fb_skip_open) begin
        fb_candidates = next;
        return;
      end
      foreach (fb_candidates[c])
        if (expected_matches(fb_candidates[c], data, first, last))
          next.push_back(fb_candidates[c] + 1);
      if (next.size() == 0) begin
        report($sformatf("fb word %08x first %0d last %0d, expected %s", data, first, last,
                         expected_text(fb_candidates[0])));
        next.push_back(fb_candidates[0] + 1);
      end
      fb_candidates = next;
    endfunction

    // Words that must still arrive
    function automatic int fb_pending();
      int least;
      if (fb_skip_open)
        return fb_skip_high < packet_start.size() ? expected_stream.size() - packet_start[fb_skip_high] : 0;
      least = expected_stream.size();
      foreach (fb_candidates[c])
        if (expected_stream.size() - fb_candidates[c] < least)
          least = expected_stream.size() - fb_candidates[c];
      return least;
    endfunction

    function automatic int fb_next_index();
      if (fb_skip_open)
        return fb_skip_high < packet_start.size() ? packet_start[fb_skip_high] : expected_stream.size();
      return fb_candidates[0];
    endfunction

    // Register model

    // Predicted register value of a read, and the data bits that are known
    function automatic void register_read(int hop, int address, int core_condition, int pll_condition,
                                          output logic [15:0] value, output logic [15:0] known);
      int law;
      int w;
      value = '0;
      known = 16'hFFFF;
      if (hop == 0) begin
        case (address)
          ADDRESS_PLL_CTRL:    value = {15'd0, pll_enable};
          ADDRESS_PLL_DIV:     value = {2'd0, pll_dividers};
          ADDRESS_RING_STATUS: begin
            value = {13'd0, core_condition == STATE_UP, div_ignored, pll_condition == STATE_UP};
            known = ~{13'd0, core_condition == STATE_UNKNOWN, 1'b0, pll_condition == STATE_UNKNOWN};
          end
          ADDRESS_CORE_STATUS: value = {13'd0, marker_skipped, 1'b0, marker_mismatch};
          ADDRESS_TABLE_CTRL:  value = {15'd0, table_valid};
          default: begin
            if (address >= ADDRESS_GEOMETRY) begin
              law = (address - ADDRESS_GEOMETRY) >> 2;
              w = address & 3;
              value = geometry_now[law][16 * w +: 16];
              if (!geometry_known[law])
                known = '0;
            end
          end
        endcase
      end
      else begin
        if (address < 256 && address < gain_points)
          value = {4'd0, gain_now[hop - 1][address]};
        else if (address == ADDRESS_GAIN_SHIFT)
          value = {12'd0, gain_shift_now[hop - 1]};
      end
    endfunction

    function automatic void register_write(int hop, int address, logic [15:0] data);
      int law;
      int w;
      if (hop == 0) begin
        case (address)
          ADDRESS_PLL_CTRL: pll_enable = data[0];
          ADDRESS_PLL_DIV: begin
            if (pll_enable)
              div_ignored = 1'b1;
            else
              pll_dividers = data[13:0];
          end
          ADDRESS_RING_STATUS: if (data[1]) div_ignored = 1'b0;
          ADDRESS_CORE_STATUS: begin
            if (data[0])
              marker_mismatch = 1'b0;
            if (data[2])
              marker_skipped = 1'b0;
          end
          ADDRESS_TABLE_CTRL: begin
            table_valid = data[0];
            if (trace)
              $display("TRACE table_valid %0d", data[0]);
            model_drain();
          end
          default: begin
            if (address >= ADDRESS_GEOMETRY) begin
              law = (address - ADDRESS_GEOMETRY) >> 2;
              w = address & 3;
              if (w < 3) begin
                geometry_staged[w] = data;
              end
              else begin
                geometry_now[law] = {data, geometry_staged[2], geometry_staged[1], geometry_staged[0]};
                geometry_known[law] = 1'b1;
                if (trace)
                  $display("TRACE geometry 0x%02x 0x%016x", law, geometry_now[law]);
              end
            end
          end
        endcase
      end
      else begin
        if (address < 256 && address < gain_points) begin
          gain_now[hop - 1][address] = data[11:0];
          if (trace)
            $display("TRACE gain %0d %0d %0d", hop - 1, address, data[11:0]);
        end
        else if (address == ADDRESS_GAIN_SHIFT) begin
          gain_shift_now[hop - 1] = data[3:0];
          if (trace)
            $display("TRACE gain_shift %0d %0d", hop - 1, data[3:0]);
        end
      end
    endfunction

  endclass

  projector_model model = new;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The generator is a class for the same reason as the model.
  class stimulus_source;

    bf_word_t    bf_queue [LANES][$];
    int          stimulus_base [LANES];
    logic [15:0] marker_number [LANES];
    logic [7:0]  laws_in_use [$];

    function int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function bit random_percent(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    function automatic void push_word(int k, logic [3:0] flags, logic [15:0] data, logic [7:0] law);
      bf_word_t word;
      word.flags = flags;
      word.data = data;
      word.law = law;
      bf_queue[k].push_back(word);
    endfunction

    function automatic void push_header(int k, logic [7:0] law, int position, int legs);
      push_word(k, {2'(legs), HEADER}, 16'(position), law);
    endfunction

    function automatic void push_sample(int k, logic [15:0] data, bit blank);
      push_word(k, {1'($urandom), blank, SAMPLE}, data, 8'($urandom));
    endfunction

    // A marker with the given number, which need not be the lane's next one
    function automatic void push_numbered_marker(int k, logic [1:0] kind, logic [15:0] number);
      push_word(k, {2'($urandom), kind}, number, 8'($urandom));
    endfunction

    function automatic void push_marker(int k, logic [1:0] kind);
      push_numbered_marker(k, kind, marker_number[k]);
      marker_number[k]++;
      if (kind == RETIRE)
        stimulus_base[k]++;
    endfunction

    function automatic logic [15:0] random_amplitude();
      int choice;
      choice = random_range(0, 15);
      if (choice == 0)
        return 16'h8000;
      if (choice == 1)
        return 16'h7FFF;
      if (choice < 6)
        return 16'($urandom);
      return 16'(random_range(-6000, 6000));
    endfunction

    function automatic logic [7:0] random_law();
      return laws_in_use[random_range(0, laws_in_use.size() - 1)];
    endfunction

    function automatic int random_position(int k);
      int choice;
      choice = random_range(0, 19);
      if (choice == 0)
        return stimulus_base[k] + random_range(32, 40);
      if (choice == 1)
        return stimulus_base[k] - random_range(1, 3);
      return stimulus_base[k] + random_range(0, 31);
    endfunction

    function automatic void push_ascan(int k, logic [7:0] law, int position, int legs, int samples,
                                       int blank_percent);
      push_header(k, law, position, legs);
      for (int s = 0; s < samples; s++)
        push_sample(k, random_amplitude(), random_percent(blank_percent));
    endfunction

    function automatic void push_traffic(int k, int ascans, int shortest, int longest);
      for (int a = 0; a < ascans; a++)
        push_ascan(k, random_law(), random_position(k),
                   random_range(0, 3), random_range(shortest, longest), 8);
    endfunction

  endclass

  stimulus_source stimulus = new;

  // Laws of the regular traffic
  function automatic logic [63:0] geometry_pack(int index_start, int index_step, int depth_step,
                                                int thickness, int delay);
    logic [63:0] entry;
    entry[63:48] = index_start[15:0];
    entry[47:32] = index_step[15:0];
    entry[31:16] = depth_step[15:0];
    entry[15:8] = thickness[7:0];
    entry[7:0] = delay[7:0];
    return entry;
  endfunction

  function automatic logic [63:0] standard_law(logic [7:0] law);
    if (law >= 8'h21 && law <= 8'h28)
      return geometry_pack((20 + 4 * (law - 8'h21)) * 1024 + 512, 0, 128, 255, 0);
    case (law)
      8'h03:   return geometry_pack(2048, 768, 922, 81, 3);
      8'h5A:   return geometry_pack(61440, -1280, 2560, 63, 0);
      8'hA7:   return geometry_pack(32256, 64, 307, 255, 10);
      8'hFF:   return geometry_pack(10240, 3072, 4096, 40, 1);
      8'h80:   return geometry_pack(4096, 512, 700, 0, 0);
      8'h42:   return geometry_pack(8192, 0, 1024, 200, 0);
      default: return geometry_pack(16384, 256, 1024, 128, 2);
    endcase
  endfunction

  logic [7:0] regular_laws [$] = '{8'h03, 8'h5A, 8'hA7, 8'hFF, 8'h80};

  // ==========================================================================
  // Beamformer drivers
  // ==========================================================================

  bf_word_t bf_offered [LANES];
  bit       bf_offer_valid [LANES];
  bit       bf_clear_request [LANES];
  bit       lane_hold [LANES];
  bit       bf_flush_pending [LANES];
  realtime  bf_flush_time [LANES];
  bit       bf_ready_rose [LANES];
  int       flushed_words [LANES];
  int       bf_gap_percent = 0;
  int       accepted_count [LANES];
  realtime  accept_time [LANES];

  // Measurement records of lane 0, and the phase of the throughput run for
  // the partition monitor
  bit       measure_on = 1'b0;
  int       measure_phase = 0;
  int       ambiguous_headers = 0;
  int       ambiguous_samples = 0;
  realtime  retire_accept_time [$];
  int       retire_accept_index [$];
  realtime  lane0_accept_times [$];
  int       frame_end_accept_index = -1;

  function automatic void accept_word(int k, bf_word_t word);
    model_word_t record;
    record.flags = word.flags;
    record.data = word.data;
    record.law = word.law;
    record.entry = model.geometry_now[word.law];
    record.entry_alternative = model.geometry_previous[word.law];
    record.entry_ambiguous = model.geometry_window[word.law];
    record.entry_deferred = !model.table_valid;
    record.gain_ambiguous = model.gain_window[k];
    if (record.entry_ambiguous && word.flags[1:0] == HEADER)
      ambiguous_headers++;
    if (record.gain_ambiguous && word.flags[1:0] == SAMPLE)
      ambiguous_samples++;
    record.sequence_number = accepted_count[k];
    if (word.flags[1:0] == HEADER && !model.geometry_known[word.law])
      fail($sformatf("lane %0d header uses law %02x that the bench never wrote", k, word.law));
    if (trace)
      $display("TRACE word %0d 0x%0h 0x%0h 0x%0h", k, word.flags, word.data, word.law);
    if (k == 0 && measure_on) begin
      lane0_accept_times.push_back($realtime);
      if (word.flags[1:0] == RETIRE) begin
        retire_accept_time.push_back($realtime);
        retire_accept_index.push_back(accepted_count[0]);
      end
      if (word.flags[1:0] == FRAME_END && frame_end_accept_index < 0)
        frame_end_accept_index = lane0_accept_times.size() - 1;
    end
    accepted_count[k]++;
    accept_time[k] = $realtime;
    model.model_queue[k].push_back(record);
    model.model_drain();
  endfunction

  function automatic bit bf_idle();
    for (int k = 0; k < LANES; k++)
      if (stimulus.bf_queue[k].size() > 0 || bf_offer_valid[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // A core reset reaches the write side of the input FIFOs through a
  // synchronizer, so bfN_ready can stay high for up to three bf_clk edges
  // after it. Words taken meanwhile are flushed and never reach the model.
  always @(posedge bf_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (monitors_on && bf_ready[k]
          && (held(bf_rst_n, bf_reset_time) || core_down_for(3.0 * bf_period_ns + 1.0)))
        fail($sformatf("bf%0d_ready is high while its FIFO is in reset:%s", k, reset_text()));
      if (bf_valid[k] && bf_ready[k] && bf_offer_valid[k] && monitors_on) begin
        if (bf_flush_pending[k])
          flushed_words[k]++;
        else
          accept_word(k, bf_offered[k]);
        bf_offer_valid[k] = 1'b0;
      end
      // The flush window ends at the first low ready once the reset has had
      // its three edges to close the port; a low ready inside the window
      // (a full FIFO) ends nothing, since ready may rise again within it.
      if (!bf_ready[k] && $realtime - bf_flush_time[k] >= 3.0 * bf_period_ns + 1.0)
        bf_flush_pending[k] = 1'b0;
      else if (!bf_flush_pending[k])
        bf_ready_rose[k] = 1'b1;
      if (bf_clear_request[k]) begin
        bf_clear_request[k] = 1'b0;
        bf_offer_valid[k] = 1'b0;
      end
      if (!bf_offer_valid[k] && stimulus.bf_queue[k].size() > 0 && !lane_hold[k]
          && !random_percent(bf_gap_percent)) begin
        bf_offered[k] = stimulus.bf_queue[k].pop_front();
        bf_offer_valid[k] = 1'b1;
      end
      bf_valid[k] <= bf_offer_valid[k];
      if (bf_offer_valid[k]) begin
        bf_flags[k] <= bf_offered[k].flags;
        bf_data[k] <= bf_offered[k].data;
        bf_law[k] <= bf_offered[k].law;
      end
      else begin
        bf_flags[k] <= 4'($urandom);
        bf_data[k] <= 16'($urandom);
        bf_law[k] <= 8'($urandom);
      end
    end
  end

  // ==========================================================================
  // Frame-buffer monitor
  // ==========================================================================

  int  fb_ready_percent = 100;
  bit  fb_hold_low = 1'b0;

  // The link side of the output FIFO clears on its fourth edge after a core
  // reset, two synchronizer stages, the flush register and fb_valid.
  localparam real FB_FLUSH_EDGES = 4.0;

  always @(posedge fb_clk) begin
    if (monitors_on) begin
      if (fb_valid && (held(fb_rst_n, fb_reset_time) || core_down_for(FB_FLUSH_EDGES * FB_PERIOD_NS + 1.0)))
        fail({"fb_valid is high while the output FIFO is in reset:", reset_text()});
      else if (fb_valid && fb_ready)
        model.fb_observe(fb_data, fb_first, fb_last);
    end
    fb_ready <= !fb_hold_low && random_percent(fb_ready_percent);
  end

  // ==========================================================================
  // Port timing against the clock edges
  // ==========================================================================

  // A domain that keeps running sees a flush only on its own clock edges, so
  // its outputs change only in the time step of a rising edge, except under
  // its own reset. Edge times are kept as integers, because the checks
  // compare time steps. Seen failing in reset_min and ring_reset on RTL
  // whose FIFO flush was asserted asynchronously on both sides.
  longint bf_edge_time = -1;
  longint fb_edge_time = -1;

  function automatic longint step_now();
    return longint'($realtime * 1000.0);
  endfunction

  always @(posedge bf_clk)
    bf_edge_time = step_now();

  always @(posedge fb_clk)
    fb_edge_time = step_now();

  function automatic void edge_violation(string port, string clock);
    fail($sformatf("%s changed between %s edges, resets low:%s%s%s%s", port, clock,
                   bf_rst_n ? "" : " bf_rst_n", fb_rst_n ? "" : " fb_rst_n", core_rst_n ? "" : " core_rst_n",
                   ring_rst_n ? "" : " ring_rst_n"));
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_bf_edge
    always @(bf_ready[k])
      if (monitors_on && bf_rst_n && step_now() != bf_edge_time)
        edge_violation($sformatf("bf%0d_ready", k), "bf_clk");
  end

  always @(fb_valid or fb_first or fb_last or fb_data)
    if (monitors_on && fb_rst_n && step_now() != fb_edge_time)
      edge_violation("fb_valid, fb_first, fb_last or fb_data", "fb_clk");

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring_packet_t ring_transmit_queue [$];
  ring_packet_t ring_expected [$];
  longint       ring_expected_cycle [$];
  logic [31:0]  ring_result [4096];
  bit           ring_done [4096];
  bit           ring_sent [4096];
  int           ring_tag_count = 0;
  longint       ring_cycle = 0;
  longint       ring_next_start = 0;
  longint       ring_node_free [RING_NODES];
  bit           ring_check_latency = 1'b0;
  int           ring_latency = -1;
  bit           ring_release_pending = 1'b0;

  ring_packet_t ring_current;
  int           ring_byte_index = -1;
  logic [31:0]  ring_receive_bytes = '0;
  int           ring_receive_count = 0;
  longint       ring_receive_first = 0;

  function automatic bit ring_is_core_access(int hop, int address);
    if (hop >= 1 && hop <= 4)
      return 1'b1;
    return hop == 0 && (address == ADDRESS_CORE_STATUS || address == ADDRESS_TABLE_CTRL
                        || address >= ADDRESS_GEOMETRY);
  endfunction

  // Queue one packet and predict what leaves ring_out
  // With refused set the access must fail, with zero read data and the write
  // dropped. The packet then follows the previous one without waiting for
  // its node, which may still be busy.
  function automatic int ring_post(bit write, int hop, int address, logic [15:0] data,
                                   bit data_unknown = 1'b0, bit optional = 1'b0, bit refused = 1'b0);
    ring_packet_t packet;
    logic [15:0]  value;
    logic [15:0]  known;
    int           out_hop;
    bit           core_access;
    bit           fail_flag;
    bit           fail_known;
    packet.bytes = {write, 3'(hop), 1'b0, 3'(address >> 8), 8'(address), data};
    core_access = hop <= 4 && ring_is_core_access(hop, address);
    fail_flag = core_access && (core_state == STATE_DOWN || refused);
    fail_known = !core_access || core_state != STATE_UNKNOWN;
    out_hop = hop <= 4 ? 3 + hop : hop - 5;
    value = data;
    known = 16'hFFFF;
    if (hop <= 4) begin
      if (!write) begin
        model.register_read(hop, address, core_state, pll_state, value, known);
        if (fail_flag)
          value = '0;
        if (!fail_known)
          known = '0;
      end
      else if (!fail_flag) begin
        model.register_write(hop, address, data);
      end
    end
    if (data_unknown)
      known = '0;
    packet.expected = {write, 3'(out_hop), fail_flag, 3'(address >> 8), 8'(address), value};
    packet.mask = {4'hF, fail_known, 3'h7, 8'hFF, known};
    packet.optional = optional;
    packet.core_access = core_access;
    packet.node = hop <= 4 ? 3'(hop) : 3'd7;
    packet.length = 3'd4;
    packet.refused = refused;
    packet.tag = 16'(ring_tag_count % 4096);
    ring_done[packet.tag] = 1'b0;
    ring_sent[packet.tag] = 1'b0;
    ring_tag_count++;
    ring_transmit_queue.push_back(packet);
    return int'(packet.tag);
  endfunction

  // Packet cut after length bytes, which the ring removes, so nothing is
  // expected back
  function automatic void ring_post_partial(bit write, int hop, int address, logic [15:0] data, int length);
    ring_packet_t packet;
    packet = '0;
    packet.bytes = {write, 3'(hop), 1'b0, 3'(address >> 8), 8'(address), data};
    packet.node = 3'd7;
    packet.length = 3'(length);
    packet.tag = 16'(ring_tag_count % 4096);
    ring_done[packet.tag] = 1'b1;
    ring_tag_count++;
    ring_transmit_queue.push_back(packet);
  endfunction

  function automatic void ring_drop_all();
    ring_transmit_queue.delete();
    ring_expected.delete();
    ring_expected_cycle.delete();
    ring_byte_index = -1;
    ring_receive_count = 0;
  endfunction

  function automatic void ring_receive(logic [31:0] bytes, longint first_cycle);
    while (ring_expected.size() > 0) begin
      ring_packet_t expected;
      longint       sent_cycle;
      expected = ring_expected[0];
      sent_cycle = ring_expected_cycle[0];
      if ((bytes & expected.mask) == (expected.expected & expected.mask)) begin
        void'(ring_expected.pop_front());
        void'(ring_expected_cycle.pop_front());
        if (ring_check_latency && ring_latency < 0)
          ring_latency = int'(first_cycle - sent_cycle);
        else if (ring_check_latency && first_cycle - sent_cycle != ring_latency)
          fail($sformatf("ring packet %08x took %0d ring cycles, the first took %0d", expected.bytes,
                         first_cycle - sent_cycle, ring_latency));
        ring_result[expected.tag] = bytes;
        ring_done[expected.tag] = 1'b1;
        return;
      end
      if (!expected.optional) begin
        fail($sformatf("ring_out packet %08x for sent %08x, expected %08x under mask %08x", bytes,
                       expected.bytes, expected.expected, expected.mask));
        void'(ring_expected.pop_front());
        void'(ring_expected_cycle.pop_front());
        ring_result[expected.tag] = bytes;
        ring_done[expected.tag] = 1'b1;
        return;
      end
      void'(ring_expected.pop_front());
      void'(ring_expected_cycle.pop_front());
      ring_result[expected.tag] = '0;
      ring_done[expected.tag] = 1'b1;
    end
    fail($sformatf("unexpected ring_out packet %08x", bytes));
  endfunction

  function automatic bit ring_may_start(ring_packet_t packet);
    if (ring_cycle < ring_next_start)
      return 1'b0;
    if (packet.node != 3'd7 && ring_cycle < ring_node_free[packet.node] && !packet.refused)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // Receive
    if (monitors_on) begin
      if (held(ring_rst_n, ring_reset_time) && $realtime - ring_reset_time > 4 * RING_PERIOD_NS) begin
        if (ring_out_valid)
          fail("ring_out_valid is high during the ring reset");
        ring_receive_count = 0;
      end
      else if (!ring_rst_n || $realtime - ring_reset_time <= 4 * RING_PERIOD_NS) begin
        ring_receive_count = 0;
      end
      else if (ring_out_valid) begin
        if (ring_receive_count == 0)
          ring_receive_first = ring_cycle;
        ring_receive_bytes = {ring_receive_bytes[23:0], ring_out};
        ring_receive_count++;
        if (ring_receive_count == 4) begin
          ring_receive(ring_receive_bytes, ring_receive_first);
          ring_receive_count = 0;
        end
      end
      else if (ring_receive_count != 0) begin
        fail($sformatf("incomplete packet of %0d bytes on ring_out", ring_receive_count));
        ring_receive_count = 0;
      end
    end

    // Transmit
    if (ring_byte_index < 0 && ring_transmit_queue.size() > 0 && (ring_rst_n || ring_release_pending)
        && ring_may_start(ring_transmit_queue[0])) begin
      ring_current = ring_transmit_queue.pop_front();
      ring_byte_index = 0;
      ring_sent[ring_current.tag] = 1'b1;
      if (ring_current.length == 3'd4) begin
        ring_expected.push_back(ring_current);
        ring_expected_cycle.push_back(ring_cycle + 1);
      end
      ring_next_start = ring_cycle + RING_PACKET_SPACING;
      if (ring_current.node != 3'd7)
        ring_node_free[ring_current.node] = ring_cycle + (ring_current.core_access ? RING_CORE_SPACING
                                                                                 : RING_PACKET_SPACING);
    end
    if (ring_byte_index >= 0) begin
      ring_in <= ring_current.bytes[8 * (3 - ring_byte_index) +: 8];
      ring_in_valid <= 1'b1;
      ring_byte_index = ring_byte_index == int'(ring_current.length) - 1 ? -1 : ring_byte_index + 1;
    end
    else begin
      ring_in <= 8'($urandom);
      ring_in_valid <= 1'b0;
    end
  end

  task automatic ring_wait(int tag, real timeout_ns = 20000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!ring_done[tag] && $realtime < limit)
      @(posedge ring_clk);
    if (!ring_done[tag])
      fail($sformatf("no ring_out packet for tag %0d", tag));
  endtask

  task automatic ring_read(int hop, int address, output logic [15:0] value, output bit fail_flag);
    int tag;
    tag = ring_post(1'b0, hop, address, '0);
    ring_wait(tag);
    value = ring_result[tag][15:0];
    fail_flag = ring_result[tag][27];
  endtask

  task automatic ring_quiet(real timeout_ns = 40000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((ring_transmit_queue.size() > 0 || ring_expected.size() > 0 || ring_byte_index >= 0)
           && $realtime < limit)
      @(posedge ring_clk);
    if (ring_expected.size() > 0 || ring_transmit_queue.size() > 0)
      fail($sformatf("%0d ring packets never came back", ring_expected.size() + ring_transmit_queue.size()));
  endtask

  function automatic void write_geometry(logic [7:0] law, logic [63:0] entry);
    for (int w = 0; w < 4; w++)
      void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * law + w, entry[16 * w +: 16]));
  endfunction

  task automatic write_laws(logic [7:0] laws [$]);
    foreach (laws[l])
      write_geometry(laws[l], standard_law(laws[l]));
    ring_quiet();
  endtask

  // Every core reset clears TABLE_VALID, so the laws in use are loaded again
  // before it is set
  task automatic restore_table();
    write_laws(stimulus.laws_in_use);
    void'(ring_post(1'b1, 0, ADDRESS_TABLE_CTRL, 16'h0001));
    ring_quiet();
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Ready may fall again at once when words wait for TABLE_VALID, so its
  // rise since the last flush is what counts
  function automatic bit bf_all_rose();
    for (int k = 0; k < LANES; k++)
      if (!bf_ready_rose[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_bf_ready(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!bf_all_rose() && $realtime < limit)
      @(posedge bf_clk);
    if (!bf_all_rose())
      fail("bfN_ready never rose after the core came out of reset");
  endtask

  // PLL enabled and locked, core domain out of reset
  task automatic wait_core_up(real timeout_ns = 20000.0);
    logic [15:0] status;
    bit          fail_flag;
    realtime     limit;
    limit = $realtime + timeout_ns;
    status = '0;
    while (status[2:0] != 3'b101 && $realtime < limit) begin
      ring_read(0, ADDRESS_RING_STATUS, status, fail_flag);
      if (status[1])
        fail("RING_STATUS shows DIV_IGNORED without an ignored write");
    end
    if (status[2:0] != 3'b101)
      fail($sformatf("core never came out of reset, RING_STATUS %04x", status));
    wait_bf_ready(5000.0);
    pll_state = STATE_UP;
    core_state = STATE_UP;
  endtask

  task automatic enable_pll();
    void'(ring_post(1'b1, 0, ADDRESS_PLL_CTRL, 16'h0001));
    pll_known_off = 1'b0;
    pll_state = STATE_UNKNOWN;
    core_state = STATE_UNKNOWN;
  endtask

  task automatic start_up(logic [7:0] laws [$]);
    logic [15:0] first_number;

    // Marker numbers start just below the wrap in most runs
    first_number = random_percent(75) ? 16'(-random_range(1, 40)) : 16'($urandom);
    for (int k = 0; k < LANES; k++) begin
      stimulus.stimulus_base[k] = 0;
      stimulus.marker_number[k] = first_number;
      accepted_count[k] = 0;
    end

    // Reset edges after time zero, so that flip-flops that see no clock during
    // reset still take their reset in an event-driven simulation
    #1.0;
    bf_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    bf_reset_time = $realtime;
    fb_reset_time = $realtime;
    ring_reset_time = $realtime;
    core_reset_time = $realtime;
    #1.0;
    test_mode = 1'b0;
    #198.0;
    monitors_on = 1'b1;
    ring_rst_n = 1'b1;
    bf_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    void'(ring_post(1'b1, 0, ADDRESS_PLL_DIV, PLL_DIV_FUNCTIONAL));
    enable_pll();
    wait_core_up();
    stimulus.laws_in_use = laws;
    restore_table();
  endtask

  task automatic wait_output(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((!bf_idle() || model.fb_pending() > 0) && $realtime < limit)
      @(posedge fb_clk);
    if (!bf_idle())
      fail($sformatf("beamformer words never accepted: %0d %0d %0d %0d queued",
                     stimulus.bf_queue[0].size() + bf_offer_valid[0],
                     stimulus.bf_queue[1].size() + bf_offer_valid[1],
                     stimulus.bf_queue[2].size() + bf_offer_valid[2],
                     stimulus.bf_queue[3].size() + bf_offer_valid[3]));
    if (model.fb_pending() > 0)
      fail($sformatf("%0d expected fb words never arrived, next %s", model.fb_pending(),
                     model.expected_text(model.fb_next_index())));
  endtask

  task automatic retire_all();
    for (int k = 0; k < LANES; k++)
      stimulus.push_marker(k, RETIRE);
  endtask

  task automatic frame_end_all();
    for (int k = 0; k < LANES; k++)
      stimulus.push_marker(k, FRAME_END);
  endtask

  task automatic clear_drivers();
    for (int k = 0; k < LANES; k++) begin
      stimulus.bf_queue[k].delete();
      bf_clear_request[k] = 1'b1;
    end
    @(posedge bf_clk);
    #0.1;
  endtask

  function automatic void expect_bf_flush();
    for (int k = 0; k < LANES; k++) begin
      bf_flush_pending[k] = 1'b1;
      bf_flush_time[k] = $realtime;
      bf_ready_rose[k] = 1'b0;
    end
  endfunction

  // Core domain reset seen by the model, with the output words that may be
  // lost. The link side of the output FIFO clears through a synchronizer.
  function automatic void expect_core_reset();
    model.fb_expect_flush(0, 1'b1, $realtime + FB_FLUSH_EDGES * FB_PERIOD_NS + 1.0);
    model.model_core_reset();
    expect_bf_flush();
    core_state = STATE_DOWN;
    for (int k = 0; k < LANES; k++)
      stimulus.stimulus_base[k] = 0;
  endfunction

  function automatic void expect_input_flush();
    for (int k = 0; k < LANES; k++)
      model.model_input_flush(k, accepted_count[k]);
    expect_bf_flush();
  endfunction

  function automatic void assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
    ring_drop_all();
    model.pll_enable = 1'b0;
    pll_known_off = 1'b1;
    pll_off_time = $realtime;
    pll_state = STATE_DOWN;
    model.div_ignored = 1'b0;
    expect_core_reset();
  endfunction

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    expect_core_reset();
  endfunction

  function automatic void assert_bf_reset();
    bf_rst_n = 1'b0;
    bf_reset_time = $realtime;
    expect_input_flush();
  endfunction

  // The cut packet and the next one may be lost, since the next one can
  // begin while the flush is held
  function automatic void assert_fb_reset();
    fb_rst_n = 1'b0;
    fb_reset_time = $realtime;
    model.fb_expect_flush(1, 1'b0, 0.0);
  endfunction

  task automatic final_checks();
    logic [15:0] value;
    bit          fail_flag;
    wait_output(60000.0);
    if (core_state == STATE_UP) begin
      ring_read(0, ADDRESS_RING_STATUS, value, fail_flag);
      ring_read(0, ADDRESS_CORE_STATUS, value, fail_flag);
    end
    ring_quiet();
    for (int k = 0; k < LANES; k++)
      if (model.model_queue[k].size() > 0 && model.model_queue[k][0].flags[1])
        fail($sformatf("lane %0d holds %0d words behind an unmatched marker", k, model.model_queue[k].size()));
  endtask

  task automatic finish_run();
    final_checks();
    run_ending = 1'b1;
    #1.0;
    note($sformatf("%0d packets, %0d frame ends, %0d fb words checked, accepted %0d %0d %0d %0d",
                   model.packet_count, model.frame_end_count, model.fb_words_seen,
                   accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3]));
    note($sformatf("markers discarded %0d %0d %0d %0d, words flushed at the link %0d %0d %0d %0d",
                   model.discarded[0], model.discarded[1], model.discarded[2], model.discarded[3],
                   flushed_words[0], flushed_words[1], flushed_words[2], flushed_words[3]));
    if (ambiguous_headers + ambiguous_samples > 0)
      note($sformatf("%0d headers and %0d samples met a ring write in flight", ambiguous_headers,
                     ambiguous_samples));
    if (error_count + model.errors + monitor_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count + model.errors + monitor_errors());
    $finish;
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================

  task automatic run_workload(int retires);
    for (int k = 0; k < LANES; k++) begin
      void'(ring_post(1'b1, k + 1, 0, 16'd200));
      void'(ring_post(1'b1, k + 1, ADDRESS_GAIN_SHIFT, 16'd5));
    end
    ring_quiet();
    for (int r = 0; r < retires; r++) begin
      for (int k = 0; k < LANES; k++)
        stimulus.push_traffic(k, 5, 12, 48);
      retire_all();
      if (r == retires - 3) begin
        for (int k = 0; k < LANES; k++)
          stimulus.push_traffic(k, 3, 12, 48);
        frame_end_all();
      end
    end
    wait_output(80000.0);
  endtask

  // ==========================================================================
  // Run 2: throughput
  // ==========================================================================

  // Lost cycles from the acceptance times of lane 0's retire markers, with
  // every input FIFO kept full. The times carry about a cycle of error at
  // each end of the window, so the window spans many retires.
  task automatic measure_lost_cycles(string figure_name, int retires, int ascans, int samples);
    real cycles;
    real lost;
    int  words;
    int  figure;
    int  first;
    int  last;
    retire_accept_time.delete();
    retire_accept_index.delete();
    measure_on = 1'b1;
    for (int r = 0; r < retires; r++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int a = 0; a < ascans; a++)
          stimulus.push_ascan(k, stimulus.random_law(), stimulus.random_position(k),
                              random_range(0, 3), samples, 5);
        stimulus.push_marker(k, RETIRE);
      end
    end
    wait_output(100000.0);
    measure_on = 1'b0;
    first = 2;
    last = retires - 1;
    if (retire_accept_time.size() <= last) begin
      fail($sformatf("only %0d retire markers were measured for %s", retire_accept_time.size(), figure_name));
      return;
    end
    cycles = (retire_accept_time[last] - retire_accept_time[first]) / CORE_PERIOD_NS;
    words = retire_accept_index[last] - retire_accept_index[first];
    lost = (cycles - words) / (last - first);
    // int'() of a real rounds to the nearest integer
    figure = int'(lost);
    note($sformatf("%s: %0.1f core cycles, %0d words, %0d retires: %0.2f lost cycles per retire", figure_name,
                   cycles, words, last - first, lost));
    $display("FIGURE %s %0d", figure_name, figure);
    if (figure > LOST_CYCLES_LIMIT)
      fail($sformatf("%s: a lane loses %0d core cycles per retire, the limit is %0d", figure_name, figure,
                     LOST_CYCLES_LIMIT));
  endtask

  // Long rows, then short rows of a header, 20 samples and the marker, which
  // the frame-buffer link still keeps up with. The short rows read 45 on RTL
  // that popped a retire only into an empty output FIFO.
  task automatic run_throughput();
    measure_phase = 1;
    measure_lost_cycles("lane_lost_cycles_per_retire", 32, 4, 40);
    measure_phase = 2;
    measure_lost_cycles("short_row_lost_cycles_per_retire", 32, 1, 20);
    measure_phase = 0;
  endtask

  // ==========================================================================
  // Run 3: collision
  // ==========================================================================

  // Falling amplitudes, so that a merge that misses an earlier sample leaves a
  // smaller pixel behind instead of being hidden by a later larger one.
  function automatic logic [15:0] falling_amplitude(int step);
    int amplitude;
    amplitude = 24000 - 700 * step + random_range(0, 300);
    if (amplitude < 200)
      amplitude = 200;
    return 16'(random_percent(50) ? amplitude : -amplitude);
  endfunction

  task automatic push_collision_row(int k, int position);
    logic [7:0] near_law;
    logic [7:0] far_law;
    near_law = 8'h21 + 8'(2 * k);
    far_law = near_law + 8'd1;

    // Same words on consecutive cycles
    stimulus.push_header(k, near_law, position, 0);
    for (int s = 0; s < 24; s++)
      stimulus.push_sample(k, falling_amplitude(s), 1'b0);

    // Distances 2 and 3 through blank samples
    stimulus.push_header(k, near_law, position, 0);
    for (int s = 0; s < 30; s++)
      stimulus.push_sample(k, falling_amplitude(s), s % 3 != 0);
    stimulus.push_header(k, far_law, position, 0);
    for (int s = 0; s < 30; s++)
      stimulus.push_sample(k, falling_amplitude(s), s % 2 != 0);

    // Alternating laws meet in the end and side views across the header
    for (int a = 0; a < 6; a++) begin
      stimulus.push_header(k, a % 2 ? far_law : near_law, position, 0);
      for (int s = 0; s < 3; s++)
        stimulus.push_sample(k, falling_amplitude(3 * a + s), 1'b0);
    end

    // Random mix on two rows
    for (int a = 0; a < 8; a++) begin
      stimulus.push_header(k, random_percent(50) ? near_law : far_law, position + random_range(0, 1), 0);
      for (int s = random_range(1, 9); s > 0; s--)
        stimulus.push_sample(k, falling_amplitude(random_range(0, 30)), random_percent(30));
    end
  endtask

  // Header pairs one to three words apart, each pair in a row of its own, so
  // that a sample mapped with the other header's entry leaves its own pixel
  // empty. Blank samples in front shift the pops against the slot counter.
  task automatic push_close_headers(int k, int rows);
    logic [7:0] first_law;
    logic [7:0] second_law;
    int         distance;
    for (int r = 0; r < rows; r++) begin
      for (int b = random_range(0, 3); b > 0; b--)
        stimulus.push_sample(k, 16'd1000, 1'b1);
      first_law = 8'h21 + 8'(random_range(0, 7));
      second_law = 8'h21 + 8'((int'(first_law) - 'h21 + random_range(1, 7)) % 8);
      distance = random_percent(50) ? 2 : random_range(1, 3);
      stimulus.push_header(k, first_law, stimulus.stimulus_base[k] + r, 0);
      for (int s = 1; s < distance; s++)
        stimulus.push_sample(k, falling_amplitude(s), 1'b0);
      stimulus.push_header(k, second_law, stimulus.stimulus_base[k] + r, 0);
      stimulus.push_sample(k, falling_amplitude(0), 1'b0);
    end
  endtask

  task automatic run_collision(int rows);

    // Headers closer than four words
    for (int window = 0; window < 4; window++)
      for (int k = 0; k < LANES; k++) begin
        push_close_headers(k, 8);
        for (int m = 0; m < 8; m++)
          stimulus.push_marker(k, RETIRE);
      end

    // Samples that meet on one view word
    for (int r = 0; r < rows; r++) begin
      for (int k = 0; k < LANES; k++) begin
        push_collision_row(k, stimulus.stimulus_base[k]);
        stimulus.push_marker(k, RETIRE);

        // Into the row just cleared, now the last of the window
        stimulus.push_header(k, 8'h21 + 8'(2 * k), stimulus.stimulus_base[k] + 31, 0);
        for (int s = 0; s < 6; s++)
          stimulus.push_sample(k, falling_amplitude(s), 1'b0);
      end
    end
    // A table read while every slot carries a header is too late for its
    // packet. It completes when the heads hold markers, so the root is left
    // alone until then.
    wait_output(100000.0);
    ring_quiet();
    for (int k = 0; k < LANES; k++) begin
      for (int a = 0; a < 120; a++)
        stimulus.push_ascan(k, 8'h21 + 8'(2 * k + a % 2), stimulus.stimulus_base[k] + a % 8, 0, 3, 0);
      stimulus.push_marker(k, RETIRE);
    end
    #1000.0;
    void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h21, '0, 1'b0, 1'b0, 1'b1));
    wait_output(40000.0);
    ring_quiet();

    for (int k = 0; k < LANES; k++)
      stimulus.push_ascan(k, 8'h21 + 8'(2 * k), stimulus.stimulus_base[k], 0, 12, 0);
    frame_end_all();
    for (int k = 0; k < LANES; k++)
      stimulus.push_ascan(k, 8'h22 + 8'(2 * k), stimulus.stimulus_base[k], 0, 12, 0);
    frame_end_all();
    wait_output(100000.0);
  endtask

  // ==========================================================================
  // Run 4: markers
  // ==========================================================================

  task automatic run_markers();
    realtime marker_time;
    real     latency;

    // Isolated retire for the latency figure
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 2, 8, 16);
    wait_output(20000.0);
    #500.0;
    retire_all();
    while (!bf_idle())
      @(posedge bf_clk);
    marker_time = accept_time[0];
    for (int k = 1; k < LANES; k++)
      if (accept_time[k] > marker_time)
        marker_time = accept_time[k];
    while (fb_valid !== 1'b1 && $realtime < marker_time + 2000.0)
      @(fb_valid or fb_clk);
    latency = ($realtime - marker_time) / CORE_PERIOD_NS;
    $display("FIGURE retire_latency_cycles %0d", int'(latency));
    if (latency > 40.0)
      fail($sformatf("first retire word reached fb after %0.1f core cycles", latency));
    wait_output(20000.0);

    // Back-to-back retire markers
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 8, 32);
      for (int m = 0; m < 4; m++)
        stimulus.push_marker(k, RETIRE);
      stimulus.push_traffic(k, 2, 8, 32);
    end
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_marker(k, RETIRE);
      stimulus.push_marker(k, FRAME_END);
      stimulus.push_marker(k, RETIRE);
    end

    // Long flush of 31 rows
    for (int k = 0; k < LANES; k++) begin
      for (int a = 0; a < 12; a++)
        stimulus.push_ascan(k, stimulus.random_law(), stimulus.stimulus_base[k] + a * 3 % 32,
                            random_range(0, 3), random_range(6, 20), 5);
      for (int m = 0; m < 31; m++)
        stimulus.push_marker(k, RETIRE);
    end
    wait_output(60000.0);

    // Lanes skewed by up to a full FIFO
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < LANES; k++) begin
        stimulus.push_traffic(k, 2, 4, 12);
        for (int s = 0; s < 11 * k; s++)
          stimulus.push_sample(k, stimulus.random_amplitude(), 1'b0);
        stimulus.push_marker(k, RETIRE);
        stimulus.push_traffic(k, 1, 4, 12);
        stimulus.push_marker(k, RETIRE);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 2, 6, 12);
      lane_hold[k] = k == 3;
    end
    for (int k = 0; k < LANES; k++)
      stimulus.push_marker(k, RETIRE);
    #800.0;
    lane_hold[3] = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 6, 12);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(60000.0);
  endtask

  // ==========================================================================
  // Run 5: mismatch
  // ==========================================================================

  task automatic check_core_status(logic [2:0] expected, string when);
    logic [15:0] value;
    bit          fail_flag;
    ring_read(0, ADDRESS_CORE_STATUS, value, fail_flag);
    if (value[2:0] !== expected || fail_flag)
      fail($sformatf("CORE_STATUS reads %04x %s, expected %03b in bits 2 to 0", value, when, expected));
  endtask

  task automatic run_mismatch();
    logic [15:0] number;

    // Lost marker on lane 1: the other lanes' copies are discarded, and the
    // later rows come out one packet later
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 8, 24);
      if (k != 1)
        stimulus.push_marker(k, RETIRE);
      else
        stimulus.marker_number[k]++;
      stimulus.push_traffic(k, 2, 8, 24);
      stimulus.push_marker(k, RETIRE);
      stimulus.push_traffic(k, 2, 8, 24);
    end
    wait_output(40000.0);
    check_core_status(3'b100, "after a lost marker");
    void'(ring_post(1'b1, 0, ADDRESS_CORE_STATUS, 16'h0004));
    check_core_status(3'b000, "after its clear");

    // Extra markers on lane 1, a copy of the last number and one far behind
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_marker(k, RETIRE);
      if (k == 1) begin
        number = stimulus.marker_number[k] - 16'd1;
        stimulus.push_numbered_marker(k, RETIRE, number);
        stimulus.push_traffic(k, 1, 8, 24);
        stimulus.push_numbered_marker(k, FRAME_END, number - 16'd1000);
      end
      stimulus.push_traffic(k, 2, 8, 24);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(40000.0);
    check_core_status(3'b100, "after extra markers");
    void'(ring_post(1'b1, 0, ADDRESS_CORE_STATUS, 16'h0005));
    check_core_status(3'b000, "after its clear");

    // Marker kinds that differ under equal numbers
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 2, 8, 24);
      stimulus.push_marker(k, k == 2 ? FRAME_END : RETIRE);
      stimulus.push_traffic(k, 2, 8, 24);
      stimulus.push_marker(k, k == 3 ? RETIRE : FRAME_END);
      stimulus.push_traffic(k, 2, 8, 24);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(60000.0);
    check_core_status(3'b001, "after marker kinds that differ");
    void'(ring_post(1'b1, 0, ADDRESS_CORE_STATUS, 16'h0003));
    check_core_status(3'b000, "after its clear");
  endtask

  // ==========================================================================
  // Run 6: frame_end
  // ==========================================================================

  task automatic run_frame_end();
    real gap;
    real longest;
    int  figure;
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < LANES; k++) begin
        stimulus.push_traffic(k, 6, 24, 64);
        stimulus.push_marker(k, RETIRE);
      end
    measure_on = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 6, 24, 64);
      stimulus.push_marker(k, FRAME_END);
      stimulus.push_traffic(k, 4, 24, 64);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(100000.0);
    measure_on = 1'b0;
    longest = 0.0;
    if (frame_end_accept_index < 0 || lane0_accept_times.size() < frame_end_accept_index + 40) begin
      fail("frame-end marker acceptance was not measured");
      return;
    end
    for (int w = frame_end_accept_index; w < frame_end_accept_index + 40; w++) begin
      gap = lane0_accept_times[w + 1] - lane0_accept_times[w];
      if (gap > longest)
        longest = gap;
    end
    figure = int'(longest / CORE_PERIOD_NS);
    $display("FIGURE frame_end_cycles %0d", figure);
    if (figure > 1250)
      fail($sformatf("frame end blocks the lanes for %0d core cycles, the limit is 1250", figure));
    if (model.frame_end_count != 1)
      fail("frame_end run exported no side view");
  endtask

  // ==========================================================================
  // Run 7: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int seen;
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 4, 16, 40);
      stimulus.push_marker(k, RETIRE);
    end

    // Stop in the middle of a retire
    while (model.fb_words_seen < 10)
      @(posedge fb_clk);
    fb_hold_low = 1'b1;
    #700.0;
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 4, 16, 40);
      stimulus.push_marker(k, RETIRE);
      stimulus.push_traffic(k, 2, 16, 40);
      stimulus.push_marker(k, FRAME_END);
    end
    #1500.0;
    fb_hold_low = 1'b0;

    // Stop in the middle of the frame-end export
    while (model.fb_words_seen < 64 + 300)
      @(posedge fb_clk);
    fb_hold_low = 1'b1;
    #2500.0;
    fb_hold_low = 1'b0;
    wait_output(60000.0);

    // Random ready and gaps in the beamformer words
    fb_ready_percent = 45;
    bf_gap_percent = 20;
    for (int r = 0; r < 6; r++)
      for (int k = 0; k < LANES; k++) begin
        stimulus.push_traffic(k, 2, 8, 30);
        stimulus.push_marker(k, RETIRE);
      end
    wait_output(60000.0);
    fb_ready_percent = 100;
    bf_gap_percent = 0;
    seen = model.fb_words_seen;
    if (seen < 64 + 1024 + 6 * 32)
      fail($sformatf("only %0d fb words were seen", seen));
  endtask

  // ==========================================================================
  // Run 8: ring
  // ==========================================================================

  // Gain points reset to 256 and unlisted lane addresses read zero, so an
  // eight-way search on the read values finds GAIN_POINTS.
  task automatic find_gain_points();
    int low;
    int high;
    int tags [$];
    int points [$];
    low = 1;
    high = 256;
    while (high - low > 1) begin
      tags.delete();
      points.delete();
      for (int i = 1; i < 8; i++) begin
        int point;
        point = low + (high - low) * i / 8;
        if (point > low && point < high && (points.size() == 0 || points[points.size() - 1] != point)) begin
          points.push_back(point);
          tags.push_back(ring_post(1'b0, 1 + points.size() % 4, point, '0, 1'b1));
        end
      end
      foreach (tags[t])
        ring_wait(tags[t]);
      foreach (points[p]) begin
        if (ring_result[tags[p]][15:0] == 16'd256 && points[p] + 1 > low)
          low = points[p] + 1;
        else if (ring_result[tags[p]][15:0] == 16'd0 && points[p] < high)
          high = points[p];
        else if (ring_result[tags[p]][15:0] != 16'd256 && ring_result[tags[p]][15:0] != 16'd0)
          fail($sformatf("GAIN[%0d] reads %04x after reset", points[p], ring_result[tags[p]][15:0]));
      end
      if (points.size() == 0)
        break;
    end
    model.gain_points = low;
    note($sformatf("lanes hold %0d gain points", model.gain_points));
    if (trace)
      $display("TRACE gain_points %0d", model.gain_points);
    if (model.gain_points < 2)
      fail("lanes report fewer than two gain points");
  endtask

  task automatic open_gain_window(int k);
    model.gain_previous[k] = model.gain_now[k];
    model.gain_shift_previous[k] = model.gain_shift_now[k];
    model.gain_window[k] = 1'b1;
  endtask

  // Ring write whose effect on traffic is undecided until it has surely landed
  task automatic ambiguous_gain_write(int k, int address, logic [15:0] data);
    int tag;
    open_gain_window(k);
    #500.0;
    tag = ring_post(1'b1, k + 1, address, data);
    while (!ring_sent[tag])
      @(posedge ring_clk);
    #((RING_NODE_DELAY * (k + 2) + 8) * RING_PERIOD_NS + 500.0);
    model.gain_window[k] = 1'b0;
  endtask

  task automatic ambiguous_geometry_write(logic [7:0] law, logic [63:0] entry);
    int tag;
    model.geometry_previous[law] = model.geometry_now[law];
    model.geometry_window[law] = 1'b1;
    #500.0;
    tag = ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * law + 3, entry[63:48]);
    while (!ring_sent[tag])
      @(posedge ring_clk);
    #((RING_NODE_DELAY + 8) * RING_PERIOD_NS + 500.0);
    model.geometry_window[law] = 1'b0;
  endtask

  task automatic run_ring();
    logic [15:0] value;
    bit          fail_flag;
    logic [63:0] entry;
    int          last_point;

    ring_check_latency = 1'b1;

    // Root registers
    void'(ring_post(1'b0, 0, ADDRESS_PLL_CTRL, '0));
    void'(ring_post(1'b0, 0, ADDRESS_PLL_DIV, '0));
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    void'(ring_post(1'b0, 0, ADDRESS_CORE_STATUS, '0));
    void'(ring_post(1'b0, 0, 'h004, '0));
    void'(ring_post(1'b1, 0, 'h005, 16'hFFFF));
    void'(ring_post(1'b0, 0, 'h005, '0));
    void'(ring_post(1'b0, 0, 'h3FF, '0));
    void'(ring_post(1'b1, 0, ADDRESS_CORE_STATUS, 16'h0007));
    void'(ring_post(1'b0, 0, ADDRESS_CORE_STATUS, '0));
    void'(ring_post(1'b1, 0, ADDRESS_TABLE_CTRL, 16'hFFFF));
    void'(ring_post(1'b0, 0, ADDRESS_TABLE_CTRL, '0));

    // Geometry words, staged until word 3
    write_geometry(8'h42, 64'h1111_2222_3333_4444);
    for (int w = 0; w < 4; w++)
      void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + w, '0));
    void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * 8'h42, 16'hAAAA));
    void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h42, '0));
    void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + 1, 16'hBBBB));
    void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + 2, 16'hCCCC));
    void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + 3, 16'hDDDD));
    for (int w = 0; w < 4; w++)
      void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + w, '0));
    write_geometry(8'h42, standard_law(8'h42));

    // Packets that no node serves
    for (int hop = 5; hop < 8; hop++)
      void'(ring_post(hop % 2, hop, 16'h0123 + hop, 16'hC3A5 + hop));
    ring_quiet();

    // Incomplete packets. A served one would set DIV_IGNORED or change
    // GAIN_SHIFT, and a forwarded one leaves bytes on ring_out.
    for (int length = 1; length < 4; length++) begin
      ring_post_partial(1'b1, 0, ADDRESS_PLL_DIV, PLL_DIV_REJECTED, length);
      ring_post_partial(1'b1, 1, ADDRESS_GAIN_SHIFT, 16'h0002, length);
      ring_post_partial(1'b0, 6, 'h123, 16'h5A5A, length);
    end
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    void'(ring_post(1'b0, 1, ADDRESS_GAIN_SHIFT, '0));
    ring_quiet();

    // Lane registers
    for (int k = 0; k < LANES; k++) begin
      void'(ring_post(1'b0, k + 1, 0, '0));
      void'(ring_post(1'b0, k + 1, ADDRESS_GAIN_SHIFT, '0));
    end
    ring_quiet();
    find_gain_points();
    last_point = model.gain_points - 1;
    for (int k = 0; k < LANES; k++) begin
      void'(ring_post(1'b1, k + 1, 0, 16'hF000 | 16'(300 + k)));
      void'(ring_post(1'b0, k + 1, 0, '0));
      void'(ring_post(1'b1, k + 1, last_point, 16'(700 - 50 * k)));
      void'(ring_post(1'b0, k + 1, last_point, '0));
      if (model.gain_points < 256)
        void'(ring_post(1'b0, k + 1, model.gain_points, '0));
      void'(ring_post(1'b1, k + 1, ADDRESS_GAIN_SHIFT, 16'hFFF7));
      void'(ring_post(1'b0, k + 1, ADDRESS_GAIN_SHIFT, '0));
      void'(ring_post(1'b0, k + 1, 'h101, '0));
      void'(ring_post(1'b0, k + 1, 'h7FF, '0));
    end
    if (model.gain_points > 3) begin
      void'(ring_post(1'b1, 1, 1, 16'd1024));
      void'(ring_post(1'b1, 2, 2, 16'd128));
      void'(ring_post(1'b1, 3, 1, 16'd3000));
    end
    void'(ring_post(1'b1, 1, ADDRESS_GAIN_SHIFT, 16'd3));
    void'(ring_post(1'b1, 2, ADDRESS_GAIN_SHIFT, 16'd0));
    void'(ring_post(1'b1, 3, ADDRESS_GAIN_SHIFT, 16'd12));
    void'(ring_post(1'b1, 4, ADDRESS_GAIN_SHIFT, 16'd8));
    ring_quiet();

    // Core-domain accesses two idle cycles after another to the same node
    for (int k = 0; k < LANES; k++) begin
      void'(ring_post(1'b0, k + 1, 1, '0));
      void'(ring_post(1'b0, k + 1, 1, '0, 1'b0, 1'b0, 1'b1));
      void'(ring_post(1'b1, k + 1, 2, 16'h0123));
      void'(ring_post(1'b1, k + 1, 2, 16'h0456, 1'b0, 1'b0, 1'b1));
      void'(ring_post(1'b0, k + 1, 2, '0));
      ring_quiet();
    end
    void'(ring_post(1'b0, 0, ADDRESS_CORE_STATUS, '0));
    void'(ring_post(1'b0, 0, ADDRESS_TABLE_CTRL, '0, 1'b0, 1'b0, 1'b1));
    ring_quiet();

    // Every gain point written with its own value and read back, so that a
    // point that decodes another address shows
    for (int point = 0; point < model.gain_points; point++)
      for (int k = 0; k < LANES; k++)
        void'(ring_post(1'b1, k + 1, point, 16'((point * 37 + k * 11 + 100) % 4096)));
    ring_quiet(80000.0);
    for (int point = 0; point < model.gain_points; point++)
      for (int k = 0; k < LANES; k++)
        void'(ring_post(1'b0, k + 1, point, '0));
    ring_quiet(80000.0);

    // Divider write while the PLL runs
    void'(ring_post(1'b1, 0, ADDRESS_PLL_DIV, PLL_DIV_REJECTED));
    void'(ring_post(1'b0, 0, ADDRESS_PLL_DIV, '0));
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    void'(ring_post(1'b1, 0, ADDRESS_RING_STATUS, 16'h0002));
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    ring_quiet();
    ring_check_latency = 1'b0;
    $display("FIGURE ring_latency_cycles %0d", ring_latency);
    if (ring_latency < RING_LATENCY)
      fail($sformatf("ring latency of %0d cycles is below the %0d of five nodes", ring_latency, RING_LATENCY));

    // Gain points rewritten while samples use them
    for (int k = 0; k < LANES; k++) begin
      for (int a = 0; a < 12; a++)
        stimulus.push_ascan(k, regular_laws[a % regular_laws.size()], stimulus.stimulus_base[k] + a,
                            random_range(0, 3), random_range(20, 60), 5);
      stimulus.push_ascan(k, 8'hA7, stimulus.stimulus_base[k] + 13, 0, 300, 0);
    end
    fork
      ambiguous_gain_write(0, 1, 16'd2000);
      ambiguous_gain_write(1, ADDRESS_GAIN_SHIFT, 16'd1);
      ambiguous_gain_write(2, last_point, 16'd90);
      ambiguous_gain_write(3, 0, 16'd4095);
    join
    for (int k = 0; k < LANES; k++)
      for (int m = 0; m < 16; m++)
        stimulus.push_marker(k, RETIRE);
    wait_output(60000.0);

    // TABLE_VALID cleared under traffic holds every pop until it is set again
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 16, 20, 40);
      stimulus.push_marker(k, RETIRE);
    end
    #500.0;
    void'(ring_post(1'b1, 0, ADDRESS_TABLE_CTRL, 16'h0000));
    ring_quiet();
    #2000.0;
    for (int k = 0; k < LANES; k++)
      if (bf_ready[k])
        fail($sformatf("bf%0d_ready is high with TABLE_VALID cleared and words waiting", k));
    void'(ring_post(1'b1, 0, ADDRESS_TABLE_CTRL, 16'h0001));
    wait_output(40000.0);

    // Geometry rewritten under header traffic
    entry = standard_law(8'h42);
    entry[63:48] = 16'(40 * 1024);
    for (int w = 0; w < 3; w++)
      void'(ring_post(1'b1, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + w, entry[16 * w +: 16]));
    ring_quiet();
    for (int k = 0; k < LANES; k++) begin
      for (int a = 0; a < 120; a++) begin
        if (k == 0 || k == 2)
          stimulus.push_ascan(k, 8'h42, stimulus.stimulus_base[k] + a % 16, 0, 4, 0);
        else
          stimulus.push_ascan(k, 8'h03, stimulus.stimulus_base[k] + a % 16, 0, 4, 0);
      end
    end
    #300.0;
    ambiguous_geometry_write(8'h42, entry);
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < 16; m++)
        stimulus.push_marker(k, RETIRE);
      stimulus.push_marker(k, FRAME_END);
    end
    wait_output(60000.0);

    // Core-domain registers while the core is held in reset
    ring_quiet();
    assert_core_reset();
    #200.0;
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    void'(ring_post(1'b0, 0, ADDRESS_CORE_STATUS, '0));
    write_geometry(8'h42, 64'h0123_4567_89AB_CDEF);
    void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + 1, '0));
    void'(ring_post(1'b1, 3, 0, 16'd999));
    void'(ring_post(1'b0, 3, 0, '0));
    void'(ring_post(1'b0, 4, ADDRESS_GAIN_SHIFT, '0));
    ring_quiet();
    core_rst_n = 1'b1;
    core_state = STATE_UNKNOWN;
    wait_core_up();
    for (int w = 0; w < 4; w++)
      void'(ring_post(1'b0, 0, ADDRESS_GEOMETRY + 4 * 8'h42 + w, '0));
    void'(ring_post(1'b0, 3, 0, '0));
    void'(ring_post(1'b0, 4, ADDRESS_GAIN_SHIFT, '0));
    void'(ring_post(1'b0, 0, ADDRESS_TABLE_CTRL, '0));

    // Every gain point back at its reset value
    for (int point = 0; point < model.gain_points; point++)
      for (int k = 0; k < LANES; k++)
        void'(ring_post(1'b0, k + 1, point, '0));
    ring_quiet(80000.0);
    restore_table();
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 8, 24);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(40000.0);
  endtask

  // ==========================================================================
  // Runs 9 and 10: resets
  // ==========================================================================

  localparam int RESET_BF = 0;
  localparam int RESET_FB = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_RING = 3;
  localparam int RESET_ALL = 4;

  // Traffic that keeps going until the reset, with its last marker far back
  task automatic traffic_before_reset(int ascans);
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, ascans, 8, 30);
      stimulus.push_marker(k, RETIRE);
      stimulus.push_traffic(k, 8, 16, 30);
    end
  endtask

  task automatic wait_words_after_marker(int words, real timeout_ns, int skip_lane = -1);
    int      target [LANES];
    realtime limit;
    bit      ready;
    limit = $realtime + timeout_ns;
    for (int k = 0; k < LANES; k++) begin
      target[k] = accepted_count[k] + stimulus.bf_queue[k].size() + bf_offer_valid[k];
      for (int q = stimulus.bf_queue[k].size() - 1; q >= 0; q--)
        if (stimulus.bf_queue[k][q].flags[1]) begin
          target[k] = accepted_count[k] + bf_offer_valid[k] + q + 1 + words;
          break;
        end
    end
    do begin
      @(posedge bf_clk);
      ready = 1'b1;
      for (int k = 0; k < LANES; k++)
        if (accepted_count[k] < target[k] && k != skip_lane)
          ready = 1'b0;
    end while (!ready && $realtime < limit);
    if (!ready)
      fail("traffic stalled before a reset");
  endtask

  task automatic traffic_after_reset(bit frame_end);
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 4, 8, 30);
      stimulus.push_marker(k, RETIRE);
      if (frame_end) begin
        stimulus.push_traffic(k, 2, 8, 30);
        stimulus.push_marker(k, FRAME_END);
      end
    end
  endtask

  task automatic restart_pll();
    ring_release_pending = 1'b0;
    enable_pll();
    wait_core_up();
    restore_table();
  endtask

  // Ring access timed to reach the DUT in the first ring cycle after a release
  task automatic release_with_ring_access(ref logic reset_n, input int hop, input int address,
                                          input bit optional);
    @(negedge ring_clk);
    void'(ring_post(1'b0, hop, address, '0, 1'b1, optional));
    ring_release_pending = 1'b1;
    @(posedge ring_clk);
    #1.0;
    reset_n = 1'b1;
    ring_release_pending = 1'b0;
  endtask

  task automatic run_reset_each();
    logic [15:0] value;
    bit          fail_flag;

    // Fill every view with data that must not survive a clearing reset
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 10, 20, 40);
    traffic_before_reset(4);

    // bf_rst_n alone
    wait_words_after_marker(48, 20000.0);
    assert_bf_reset();
    clear_drivers();
    traffic_after_reset(1'b0);
    #100.0;
    release_with_ring_access(bf_rst_n, 0, ADDRESS_PLL_DIV, 1'b0);
    wait_output(20000.0);

    // fb_rst_n alone, in the middle of a packet
    traffic_before_reset(3);
    for (int k = 0; k < LANES; k++)
      stimulus.push_marker(k, RETIRE);
    while (model.fb_words_seen % 32 < 8 || fb_valid !== 1'b1)
      @(posedge fb_clk);
    @(negedge fb_clk);
    assert_fb_reset();
    #100.0;
    release_with_ring_access(fb_rst_n, 0, ADDRESS_PLL_CTRL, 1'b0);
    traffic_after_reset(1'b0);
    wait_output(20000.0);

    // core_rst_n alone
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 10, 20, 40);
    traffic_before_reset(4);
    wait_words_after_marker(20, 20000.0);
    ring_quiet();
    assert_core_reset();
    clear_drivers();
    traffic_after_reset(1'b1);
    #100.0;
    release_with_ring_access(core_rst_n, 0, ADDRESS_RING_STATUS, 1'b0);
    core_state = STATE_UNKNOWN;
    wait_core_up();
    restore_table();
    wait_output(40000.0);

    // ring_rst_n alone
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 10, 20, 40);
    traffic_before_reset(4);
    wait_words_after_marker(20, 20000.0);
    assert_ring_reset();
    clear_drivers();
    traffic_after_reset(1'b1);
    #200.0;
    release_with_ring_access(ring_rst_n, 0, ADDRESS_PLL_DIV, 1'b1);
    restart_pll();
    ring_read(0, ADDRESS_PLL_DIV, value, fail_flag);
    wait_output(40000.0);
  endtask

  // Core reset during one core-domain access
  // The reset is asserted delay ring cycles and phase ns after the packet is
  // sent, and held for the 30 ns minimum. A node
  // serves a packet of hop h at the ring edge RESET_ACCESS_SERVE[h] cycles
  // after the send. When the reset comes after that edge, the core may serve
  // the access before the reset and never after it: a read returns the value
  // from before the reset or fails with zero data, and a write leaves the
  // register at its reset value. When the reset comes first, the access may
  // be served after the release, as a new one.
  localparam int RESET_ACCESS_SERVE [2] = '{5, 17};

  task automatic reset_during_access(int hop, bit write, int delay, real phase);
    int          address;
    logic [15:0] written;
    logic [15:0] prior;
    logic [15:0] cleared;
    logic [15:0] known;
    logic [15:0] value;
    logic [31:0] answer;
    bit          after_serve;
    bit          fail_flag;
    int          tag;

    address = hop == 0 ? ADDRESS_TABLE_CTRL : ADDRESS_GAIN_SHIFT;
    written = hop == 0 ? 16'h0001 : 16'h0005;
    cleared = hop == 0 ? 16'h0000 : 16'h0004;
    after_serve = delay >= RESET_ACCESS_SERVE[hop];

    // A read needs a value that the reset changes
    if (!write)
      void'(ring_post(1'b1, hop, address, written));
    ring_quiet();
    model.register_read(hop, address, core_state, pll_state, prior, known);

    core_state = STATE_UNKNOWN;
    tag = ring_post(write, hop, address, write ? written : 16'h0000);
    while (!ring_sent[tag])
      @(negedge ring_clk);
    repeat (delay) @(posedge ring_clk);
    #(phase);
    assert_core_reset();
    #30.0;
    core_rst_n = 1'b1;
    core_state = STATE_UNKNOWN;
    ring_wait(tag);
    answer = ring_result[tag];
    fail_flag = answer[27];

    if (!write && fail_flag && answer[15:0] != 16'h0000)
      fail($sformatf("failed read of hop %0d with core reset %0d cycles after the send returned %04x",
                     hop, delay, answer[15:0]));
    if (!write && !fail_flag && answer[15:0] != (after_serve ? prior : cleared))
      fail($sformatf("read of hop %0d with core reset %0d cycles after the send returned %04x, expected %04x",
                     hop, delay, answer[15:0], after_serve ? prior : cleared));

    // The node serves the next access, and the register shows whether the
    // write was repeated after the reset
    wait_core_up();
    tag = ring_post(1'b0, hop, address, 16'h0000, write && !after_serve);
    ring_wait(tag);
    value = ring_result[tag][15:0];
    if (ring_result[tag][27])
      fail($sformatf("hop %0d refused the access after a core reset %0d cycles after the send", hop, delay));
    else if (write && !after_serve && value != cleared && value != written)
      fail($sformatf("hop %0d holds %04x after a write and a core reset before it was served", hop, value));
    if (value == written)
      model.register_write(hop, address, written);
    if (trace)
      $display("TRACE reset_access hop %0d %s delay %0d phase %0.1f fail %0d after %04x", hop,
               write ? "write" : "read", delay, phase, fail_flag, value);
  endtask

  // Every ring cycle from the one before the serving edge until the node is
  // idle. The core answers late in the serving cycle and the node takes the
  // acknowledge early in the next, so these two cycles are swept in 5 ns
  // steps, with writes and reads alternating.
  task automatic run_reset_access();
    int serve;
    ring_quiet();
    for (int hop = 0; hop < 2; hop++) begin
      serve = RESET_ACCESS_SERVE[hop];
      for (int delay = serve - 1; delay <= serve + 7; delay++) begin
        if (delay == serve || delay == serve + 1) begin
          for (int p = 0; p < 8; p++)
            reset_during_access(hop, (p + delay - serve) % 2 == 0, delay, 1.0 + 5.0 * p);
        end
        else begin
          reset_during_access(hop, 1'b1, delay, 0.5 + (delay * 13) % 39);
          reset_during_access(hop, 1'b0, delay, 0.5 + (delay * 13) % 39);
        end
      end
    end
    restore_table();
    traffic_after_reset(1'b0);
    wait_output(40000.0);
  endtask

  task automatic reset_min_iteration(int variant, real offset);
    fb_ready_percent = 90;
    traffic_before_reset(random_range(2, 4));
    wait_words_after_marker(BF_RESET_UNCERTAIN_WORDS + 8, 20000.0);
    if (variant == RESET_FB)
      @(posedge fb_clk);
    else
      @(posedge bf_clk);
    #(offset);
    case (variant)
      RESET_BF:   assert_bf_reset();
      RESET_FB:   assert_fb_reset();
      RESET_CORE: assert_core_reset();
      RESET_RING: assert_ring_reset();
      default: begin
        bf_rst_n = 1'b0;
        bf_reset_time = $realtime;
        fb_rst_n = 1'b0;
        fb_reset_time = $realtime;
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        assert_ring_reset();
      end
    endcase
    if (variant == RESET_RING) begin
      #120.0;
      ring_rst_n = 1'b1;
    end
    else if (variant == RESET_ALL) begin
      #30.0;
      bf_rst_n = 1'b1;
      fb_rst_n = 1'b1;
      core_rst_n = 1'b1;
      #90.0;
      ring_rst_n = 1'b1;
    end
    else begin
      #30.0;
      bf_rst_n = 1'b1;
      fb_rst_n = 1'b1;
      core_rst_n = 1'b1;
    end
    clear_drivers();
    if (variant == RESET_RING || variant == RESET_ALL) begin
      repeat (4) @(posedge ring_clk);
      restart_pll();
    end
    else if (variant == RESET_CORE) begin
      core_state = STATE_UNKNOWN;
      wait_bf_ready(10000.0);
      repeat (12) @(posedge ring_clk);
      core_state = STATE_UP;
      restore_table();
    end
    fb_ready_percent = 100;
    traffic_after_reset(1'b0);
    wait_output(30000.0);
  endtask

  task automatic run_reset_min(int steps_fast, int steps_slow);
    for (int s = 0; s < steps_fast; s++)
      reset_min_iteration(RESET_BF, 0.1 + s * 10.0 / steps_fast);
    for (int s = 0; s < steps_fast; s++)
      reset_min_iteration(RESET_FB, 0.1 + s * 10.0 / steps_fast);
    for (int s = 0; s < steps_fast; s++)
      reset_min_iteration(RESET_CORE, 0.1 + s * CORE_PERIOD_NS / steps_fast);
    for (int s = 0; s < steps_slow; s++)
      reset_min_iteration(RESET_RING, 0.1 + s * 10.0 / steps_slow);
    for (int s = 0; s < steps_slow; s++)
      reset_min_iteration(RESET_ALL, 0.1 + s * 10.0 / steps_slow);
  endtask

  // ==========================================================================
  // Run 11: ring_reset
  // ==========================================================================

  task automatic run_ring_reset();
    logic [15:0] value;
    bit          fail_flag;

    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 6, 12, 40);
      stimulus.push_marker(k, RETIRE);
    end
    wait_output(30000.0);

    // New dividers while disabled
    void'(ring_post(1'b1, 0, ADDRESS_PLL_CTRL, 16'h0000));
    ring_quiet();
    pll_known_off = 1'b1;
    pll_off_time = $realtime;
    pll_state = STATE_DOWN;
    expect_core_reset();
    void'(ring_post(1'b1, 0, ADDRESS_PLL_DIV, PLL_DIV_ALTERNATE));
    void'(ring_post(1'b0, 0, ADDRESS_PLL_DIV, '0));
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    enable_pll();
    wait_core_up();
    restore_table();

    // Ring reset in mid-traffic
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 10, 20, 40);
    traffic_before_reset(4);
    wait_words_after_marker(20, 20000.0);
    assert_ring_reset();
    clear_drivers();
    traffic_after_reset(1'b1);
    #200.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    void'(ring_post(1'b0, 0, ADDRESS_PLL_DIV, '0));
    void'(ring_post(1'b0, 0, ADDRESS_PLL_CTRL, '0));
    void'(ring_post(1'b0, 0, ADDRESS_RING_STATUS, '0));
    ring_quiet();
    #2000.0;
    if (bf_ready[0] || bf_ready[1] || bf_ready[2] || bf_ready[3])
      fail("beamformer link ready while the PLL is disabled after a ring reset");
    enable_pll();
    wait_core_up();
    restore_table();
    void'(ring_post(1'b1, 0, ADDRESS_PLL_DIV, PLL_DIV_FUNCTIONAL));
    void'(ring_post(1'b0, 0, ADDRESS_PLL_DIV, '0));
    void'(ring_post(1'b1, 0, ADDRESS_RING_STATUS, 16'h0002));
    wait_output(40000.0);
  endtask

  // Test clock mux. With test_mode high the core clock is scan_clk and the
  // PLL is stopped, so the core domain leaves reset only on a scan_clk edge.
  // A single edge is given, because no run applies a scan_clk period.
  task automatic run_test_clock();
    logic [15:0] status;
    bit          fail_flag;

    ring_quiet();
    wait_output(20000.0);
    assert_core_reset();
    #100.0;
    test_mode = 1'b1;
    pll_known_off = 1'b1;
    pll_off_time = $realtime;
    pll_state = STATE_DOWN;
    #100.0;
    core_rst_n = 1'b1;
    core_state = STATE_UNKNOWN;
    repeat (4) @(posedge ring_clk);
    ring_read(0, ADDRESS_RING_STATUS, status, fail_flag);
    if (status[2])
      fail("RING_STATUS shows the core running in test mode before any scan_clk edge");
    #7.0;
    scan_clk = 1'b1;
    #20.0;
    scan_clk = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_read(0, ADDRESS_RING_STATUS, status, fail_flag);
    if (!status[2])
      fail("RING_STATUS shows no core running in test mode after a scan_clk edge");
    ring_quiet();

    // The ring reset comes before test_mode falls
    assert_ring_reset();
    #100.0;
    test_mode = 1'b0;
    #100.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    restart_pll();
    traffic_after_reset(1'b0);
    wait_output(40000.0);
  endtask

  // ==========================================================================
  // Run 12: flush
  // ==========================================================================

  localparam int INPUT_FIFO_WORDS = 33;

  // Waits until the next word on the link is the given word of a packet of
  // the given length. The model is read between edges, where it is settled.
  task automatic wait_fb_word(int word, int length, real timeout_ns);
    realtime limit;
    int      next;
    bit      found;
    limit = $realtime + timeout_ns;
    found = 1'b0;
    while (!found && $realtime < limit) begin
      @(negedge fb_clk);
      next = model.fb_next_index();
      found = !model.fb_skip_open && next < model.expected_stream.size()
              && int'(model.expected_stream[next].word) == word
              && model.packet_length(int'(model.expected_stream[next].packet)) == length;
    end
    if (!found)
      fail($sformatf("the link never reached word %0d of a %0d-word packet", word, length));
  endtask

  task automatic run_flush();
    int          accepted_before [LANES];
    int          cut_packet;
    logic [15:0] value;
    bit          fail_flag;
    logic [63:0] entry;

    // Core reset while the marker of lanes 0, 2 and 3 waits in their FIFOs
    // for lane 1's, which is not sent yet. Lane 1 sends it after the reset,
    // and it is discarded.
    lane_hold[1] = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 8, 30);
      stimulus.push_marker(k, RETIRE);
      stimulus.push_traffic(k, 4, 8, 30);
    end
    wait_words_after_marker(16, 20000.0, 1);
    ring_quiet();
    assert_core_reset();
    #100.0;
    core_rst_n = 1'b1;
    core_state = STATE_UNKNOWN;
    lane_hold[1] = 1'b0;
    wait_core_up();
    restore_table();
    traffic_after_reset(1'b1);
    wait_output(40000.0);
    check_core_status(3'b100, "after a marker that only lane 1 sent after a core reset");
    void'(ring_post(1'b1, 0, ADDRESS_CORE_STATUS, 16'h0004));

    // Core reset with the table in use. The words wait for the table to be
    // loaded again, with a changed entry, and for TABLE_VALID.
    for (int k = 0; k < LANES; k++)
      stimulus.push_traffic(k, 10, 20, 40);
    wait_words_after_marker(120, 20000.0);
    ring_quiet();
    assert_core_reset();
    clear_drivers();
    for (int k = 0; k < LANES; k++)
      accepted_before[k] = accepted_count[k];
    traffic_after_reset(1'b1);
    #100.0;
    core_rst_n = 1'b1;
    core_state = STATE_UNKNOWN;
    wait_core_up();
    ring_read(0, ADDRESS_TABLE_CTRL, value, fail_flag);
    if (value !== 16'h0000 || fail_flag)
      fail($sformatf("TABLE_CTRL reads %04x after a core reset", value));
    #3000.0;
    for (int k = 0; k < LANES; k++) begin
      if (bf_ready[k])
        fail($sformatf("bf%0d_ready is high while its FIFO waits for TABLE_VALID", k));
      if (accepted_count[k] - accepted_before[k] != INPUT_FIFO_WORDS)
        fail($sformatf("bf%0d took %0d words while TABLE_VALID was 0, a full FIFO holds %0d", k,
                       accepted_count[k] - accepted_before[k], INPUT_FIFO_WORDS));
    end
    entry = standard_law(8'h03);
    entry[63:48] = entry[63:48] + 16'(9 * 1024);
    foreach (stimulus.laws_in_use[l])
      write_geometry(stimulus.laws_in_use[l],
                     stimulus.laws_in_use[l] == 8'h03 ? entry : standard_law(stimulus.laws_in_use[l]));
    void'(ring_post(1'b1, 0, ADDRESS_TABLE_CTRL, 16'h0001));
    ring_quiet();
    wait_output(40000.0);
    write_geometry(8'h03, standard_law(8'h03));
    ring_quiet();

    // fb_rst_n after the link has taken 8 words of a retire packet, with
    // about 20 written
    for (int k = 0; k < LANES; k++)
      for (int m = 0; m < 3; m++) begin
        stimulus.push_traffic(k, 3, 8, 30);
        stimulus.push_marker(k, RETIRE);
      end
    wait_fb_word(7, RETIRE_WORDS, 40000.0);
    fb_hold_low = 1'b1;
    @(posedge fb_clk);
    #(12.0 * CORE_PERIOD_NS);
    cut_packet = int'(model.expected_stream[model.fb_next_index()].packet);
    assert_fb_reset();
    #100.0;
    fb_rst_n = 1'b1;
    fb_hold_low = 1'b0;
    traffic_after_reset(1'b0);
    wait_output(40000.0);
    if (model.fb_resumed_packet != cut_packet + 1)
      fail($sformatf("the link resumed with packet %0d after cutting packet %0d", model.fb_resumed_packet,
                     cut_packet));

    // fb_rst_n in the middle of a frame-end export
    for (int k = 0; k < LANES; k++) begin
      stimulus.push_traffic(k, 3, 8, 30);
      stimulus.push_marker(k, FRAME_END);
      stimulus.push_traffic(k, 3, 8, 30);
      stimulus.push_marker(k, RETIRE);
    end
    wait_fb_word(300, 1024, 40000.0);
    cut_packet = int'(model.expected_stream[model.fb_next_index()].packet);
    assert_fb_reset();
    #30.0;
    fb_rst_n = 1'b1;
    traffic_after_reset(1'b0);
    wait_output(40000.0);
    if (model.fb_resumed_packet != cut_packet + 1)
      fail($sformatf("the link resumed with packet %0d after cutting frame-end packet %0d",
                     model.fb_resumed_packet, cut_packet));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int  seed;
    real watchdog_ns;

    for (int l = 0; l < 256; l++) begin
      model.geometry_now[l] = '0;
      model.geometry_previous[l] = '0;
      model.geometry_window[l] = 1'b0;
      model.geometry_known[l] = 1'b0;
    end
    model.geometry_staged = '{default: '0};
    for (int k = 0; k < LANES; k++) begin
      model.model_lane_reset(k);
      bf_offered[k] = '0;
      bf_offer_valid[k] = 1'b0;
      bf_clear_request[k] = 1'b0;
      bf_flush_pending[k] = 1'b0;
      bf_ready_rose[k] = 1'b0;
      flushed_words[k] = 0;
      model.discarded[k] = 0;
      stimulus.marker_number[k] = '0;
      lane_hold[k] = 1'b0;
      accepted_count[k] = 0;
      stimulus.stimulus_base[k] = 0;
      accept_time[k] = 0.0;
    end
    for (int n = 0; n < RING_NODES; n++)
      ring_node_free[n] = 0;
    for (int t = 0; t < 4096; t++) begin
      ring_done[t] = 1'b0;
      ring_sent[t] = 1'b0;
      ring_result[t] = '0;
    end
    model.fb_candidates.delete();
    model.fb_candidates.push_back(0);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    model.trace = trace;
    model.run_name = test_name;
    bf_period_ns = period_ns;
    if (test_name == "throughput" || test_name == "collision" || test_name == "frame_end")
      bf_period_ns = 0.7 * period_ns;

    case (test_name)
      "reset_min": watchdog_ns = 600000.0;
      "reset_each": watchdog_ns = 900000.0;
      "ring":      watchdog_ns = 400000.0;
      default:     watchdog_ns = 250000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": begin
        start_up(regular_laws);
        run_workload(9);
      end
      "throughput": begin
        start_up(regular_laws);
        run_throughput();
      end
      "collision": begin
        start_up('{8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28});
        run_collision(6);
      end
      "markers": begin
        start_up(regular_laws);
        run_markers();
      end
      "mismatch": begin
        start_up(regular_laws);
        run_mismatch();
      end
      "frame_end": begin
        start_up(regular_laws);
        run_frame_end();
      end
      "backpressure": begin
        start_up(regular_laws);
        run_backpressure();
      end
      "ring": begin
        start_up(regular_laws);
        run_ring();
      end
      "reset_each": begin
        start_up(regular_laws);
        run_reset_each();
        run_reset_access();
      end
      "reset_min": begin
        start_up(regular_laws);
        run_reset_min(8, 4);
      end
      "ring_reset": begin
        start_up(regular_laws);
        run_ring_reset();
        run_test_clock();
      end
      "flush": begin
        start_up(regular_laws);
        run_flush();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
