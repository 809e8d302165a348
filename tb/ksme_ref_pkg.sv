// Kithara-SME reference model

`timescale 1ns/1ps

package ksme_ref_pkg;

  localparam int POINTS = 1024;
  localparam int TAPS = 64;
  localparam int STREAMS = 4;
  localparam int CHAINS = 4;
  localparam int LTFS = 4;
  localparam int STAGES = 5;
  localparam int BUTTERFLIES = 256;
  localparam int ENTRIES = 64;

  // Timing rules at the tone ports
  localparam int TONE_SPACING = 4;
  localparam int G_MIN = 1728;
  localparam int FINISH_TIMEOUT = 256;
  localparam int TONE_TIMEOUT = 256;
  localparam int LTF_TIMEOUT = 12288;
  localparam int LATENCY_LIMIT = 6144;
  localparam int PERIOD_LIMIT = 22528;

  localparam longint TWIDDLE_ROUND = 8192;
  localparam longint SHIFT_ROUND = 1;
  localparam int TWIDDLE_BITS = 14;
  localparam int BLOCK_BITS = 12;

  localparam int STATUS_MEASURED = 0;
  localparam int STATUS_NO_NDP = 1;
  localparam int STATUS_REFUSED = 2;

  // Register addresses
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_RING_STATUS = 'h0001;
  localparam int ADDR_CTRL = 'h0010;
  localparam int ADDR_CHAIN_EN = 'h0011;
  localparam int ADDR_WIN_START = 'h0012;
  localparam int ADDR_SIGN_UPDATE = 'h0014;
  localparam int ADDR_STATUS = 'h0015;
  localparam int ADDR_FRAME = 'h0018;
  localparam int ADDR_SKIP_COUNT = 'h0020;
  localparam int ADDR_NO_NDP_COUNT = 'h0022;
  localparam int ADDR_MISSING_COUNT = 'h0024;
  localparam int ADDR_REPORT_COUNT = 'h0026;
  localparam int ADDR_SIGN = 'h0400;
  localparam int ADDR_ENTRY = 'h1000;
  localparam int RING_ID = 'h5E;
  localparam int RING_STATION = 3;

  typedef enum int {NDP_ACCEPT, NDP_REFUSE, NDP_SKIP} ndp_decision_t;

  // P-matrix of IEEE 802.11ax, rows are streams and columns are LTFs
  function automatic int p_matrix(int stream, int ltf);
    if (stream == 3) return (ltf == 0) ? -1 : 1;
    if (ltf == 0) return 1;
    return (ltf == stream + 1) ? -1 : 1;
  endfunction

  function automatic int sign_of_code(bit [1:0] code);
    if (!code[0]) return 0;
    return code[1] ? -1 : 1;
  endfunction

  function automatic int bit_length(longint value);
    int bits;
    bits = 0;
    while (value > 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0) return value;
    return (value + (SHIFT_ROUND <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int block_shift(int largest);
    int bits;
    bits = bit_length(largest);
    return (bits > BLOCK_BITS) ? bits - BLOCK_BITS : 0;
  endfunction

  // Quarter-wave table, filled on first use
  int cos_table [257];
  bit cos_table_ready = 1'b0;

  function automatic int quarter_cos(int index);
    real value;
    value = 16384.0 * $cos(2.0 * 3.14159265358979323846 * index / 1024.0);
    // Round half away from zero
    if (value >= 0.0) return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic void build_cos_table();
    for (int i = 0; i <= 256; i++) cos_table[i] = quarter_cos(i);
    cos_table_ready = 1'b1;
  endfunction

  // Twiddle W^-e as cos + j sin, scaled by 16384
  function automatic void twiddle(input int exponent, output int c, output int d);
    int quadrant;
    int rest;
    if (!cos_table_ready) build_cos_table();
    quadrant = (exponent >> 8) & 3;
    rest = exponent & 255;
    case (quadrant)
      0: begin
        c = cos_table[rest];
        d = cos_table[256 - rest];
      end
      1: begin
        c = -cos_table[256 - rest];
        d = cos_table[rest];
      end
      2: begin
        c = -cos_table[rest];
        d = -cos_table[256 - rest];
      end
      default: begin
        c = cos_table[256 - rest];
        d = -cos_table[rest];
      end
    endcase
  endfunction

  function automatic int digit_reverse(int index);
    int reversed;
    reversed = 0;
    for (int digit = 0; digit < STAGES; digit++) begin
      reversed = (reversed << 2) | ((index >> (2 * digit)) & 3);
    end
    return reversed;
  endfunction

  // 16-bit peak float of a tap magnitude at block exponent
  function automatic int peak_float(int largest, int exponent);
    int lead;
    int fraction;
    if (largest == 0) return 0;
    lead = bit_length(largest) - 1;
    if (lead >= 11) fraction = (largest >> (lead - 11)) & 'h7FF;
    else fraction = (largest << (11 - lead)) & 'h7FF;
    return ((lead + exponent + 1) << 11) | fraction;
  endfunction

  function automatic int common_scale(int common_exponent);
    return (common_exponent > 15) ? common_exponent - 15 : 0;
  endfunction

  function automatic int tap_shift(int value, int distance);
    if (distance >= 0) return value <<< distance;
    return int'(round_shift(value, -distance));
  endfunction

  function automatic ndp_decision_t ndp_decision(bit window_open, bit slot_free, bit ltf_free,
                                                 bit ready, bit sign_update);
    if (!window_open) return NDP_SKIP;
    if (slot_free && ltf_free && ready && !sign_update) return NDP_ACCEPT;
    return NDP_REFUSE;
  endfunction

  // A descriptor that the MAC takes in cycle accepted_at opens its window for the first
  // tones of cycles accepted_at + 1 to accepted_at + 16 x window. Cycles are those in which
  // the bench drives a port, so a tone of cycle t and a transfer of cycle t meet at one edge.
  function automatic bit window_serves(longint accepted_at, int window, longint tone_at);
    return tone_at > accepted_at && tone_at <= accepted_at + 16 * longint'(window);
  endfunction

  // Reports queue in the order in which their NDPs and windows end. An NDP that ends in
  // the cycle in which a window runs out or refuses an NDP queues its report first.
  function automatic bit report_first(longint end_a, bit measured_a, longint end_b, bit measured_b);
    if (end_a != end_b) return end_a < end_b;
    return measured_a && !measured_b;
  endfunction

  function automatic bit [63:0] descriptor(int entry, int responders_minus_one, int window,
                                           bit [31:0] payload);
    bit [63:0] word;
    word = '0;
    word[5:0] = entry[5:0];
    word[9:8] = responders_minus_one[1:0];
    word[31:16] = window[15:0];
    word[63:32] = payload;
    return word;
  endfunction

  function automatic bit [127:0] report_header(int entry, int status, int responders_minus_one,
                                               bit [3:0] missing, bit [19:0] scales,
                                               int sequence_number, bit [63:0] descriptor_word);
    bit [127:0] word;
    word = '0;
    word[5:0] = entry[5:0];
    word[7:6] = status[1:0];
    word[9:8] = responders_minus_one[1:0];
    word[15:12] = missing;
    word[35:16] = scales;
    word[63:48] = sequence_number[15:0];
    word[127:64] = descriptor_word;
    return word;
  endfunction

  // One stream through the radix-4 inverse transform
  class ksme_transform;
    int re [POINTS];
    int im [POINTS];
    int time_re [POINTS];
    int time_im [POINTS];
    int shift [STAGES];
    int block_exponent;
    int stage_largest [STAGES];
    // Largest output of butterflies 0 to 239 of each stage, for the late-write case
    int stage_early_largest [STAGES];
    int stage_first_butterfly [STAGES];
    // Whether the stage rotates a nonzero value by a twiddle that is not exact
    bit stage_twiddled [STAGES];

    function void run();
      int largest;
      largest = 0;
      for (int n = 0; n < POINTS; n++) begin
        if (magnitude(re[n]) > largest) largest = magnitude(re[n]);
        if (magnitude(im[n]) > largest) largest = magnitude(im[n]);
      end
      block_exponent = 0;
      for (int stage = 0; stage < STAGES; stage++) begin
        run_stage(stage, largest);
        largest = stage_largest[stage];
      end
      for (int n = 0; n < POINTS; n++) begin
        time_re[n] = re[digit_reverse(n)];
        time_im[n] = im[digit_reverse(n)];
      end
    endfunction

    function void run_stage(int stage, int largest);
      int quarter;
      int stride;
      int butterfly;
      quarter = 256 >> (2 * stage);
      stride = 1 << (2 * stage);
      shift[stage] = block_shift(largest);
      block_exponent += shift[stage];
      stage_largest[stage] = 0;
      stage_early_largest[stage] = 0;
      stage_first_butterfly[stage] = 0;
      stage_twiddled[stage] = 1'b0;
      butterfly = 0;
      for (int group = 0; group < stride; group++) begin
        for (int j = 0; j < quarter; j++) begin
          int out_max;
          out_max = run_butterfly(stage, group * 4 * quarter + j, quarter, j * stride);
          if (out_max > stage_largest[stage]) begin
            stage_largest[stage] = out_max;
            stage_first_butterfly[stage] = butterfly;
          end
          if (butterfly < BUTTERFLIES - 16 && out_max > stage_early_largest[stage]) begin
            stage_early_largest[stage] = out_max;
          end
          butterfly++;
        end
      end
    endfunction

    // Butterfly on points base + m x quarter; returns its largest output component
    function int run_butterfly(int stage, int base, int quarter, int step);
      longint x_re [4];
      longint x_im [4];
      longint y_re [4];
      longint y_im [4];
      longint a0_re, a0_im, a1_re, a1_im, a2_re, a2_im, a3_re, a3_im;
      int out_max;
      for (int m = 0; m < 4; m++) begin
        x_re[m] = re[base + m * quarter];
        x_im[m] = im[base + m * quarter];
      end

      a0_re = x_re[0] + x_re[2];
      a0_im = x_im[0] + x_im[2];
      a1_re = x_re[0] - x_re[2];
      a1_im = x_im[0] - x_im[2];
      a2_re = x_re[1] + x_re[3];
      a2_im = x_im[1] + x_im[3];
      a3_re = -(x_im[1] - x_im[3]);
      a3_im = x_re[1] - x_re[3];
      y_re[0] = a0_re + a2_re;
      y_im[0] = a0_im + a2_im;
      y_re[1] = a1_re + a3_re;
      y_im[1] = a1_im + a3_im;
      y_re[2] = a0_re - a2_re;
      y_im[2] = a0_im - a2_im;
      y_re[3] = a1_re - a3_re;
      y_im[3] = a1_im - a3_im;

      out_max = 0;
      for (int m = 0; m < 4; m++) begin
        longint v_re;
        longint v_im;
        v_re = y_re[m];
        v_im = y_im[m];
        if (m != 0) rotate(m * step, v_re, v_im, stage);
        v_re = round_shift(v_re, shift[stage]);
        v_im = round_shift(v_im, shift[stage]);
        re[base + m * quarter] = int'(v_re);
        im[base + m * quarter] = int'(v_im);
        if (magnitude(int'(v_re)) > out_max) out_max = magnitude(int'(v_re));
        if (magnitude(int'(v_im)) > out_max) out_max = magnitude(int'(v_im));
      end
      return out_max;
    endfunction

    // Multiply by W^-exponent with the rounded 14-bit product
    function void rotate(int exponent, inout longint v_re, inout longint v_im, input int stage);
      int c;
      int d;
      longint product_re;
      longint product_im;
      twiddle(exponent, c, d);
      if (exponent % 256 != 0 && (v_re != 0 || v_im != 0)) stage_twiddled[stage] = 1'b1;
      product_re = (v_re * c - v_im * d + TWIDDLE_ROUND) >>> TWIDDLE_BITS;
      product_im = (v_re * d + v_im * c + TWIDDLE_ROUND) >>> TWIDDLE_BITS;
      v_re = product_re;
      v_im = product_im;
    endfunction
  endclass

  // One NDP as the partitions and the packer see it
  class ksme_ndp_model;
    int tone_i [CHAINS][LTFS][POINTS];
    int tone_q [CHAINS][LTFS][POINTS];
    bit [1:0] sign_code [POINTS];
    bit [3:0] absent;
    int win_start;

    int stream_i [CHAINS][STREAMS][POINTS];
    int stream_q [CHAINS][STREAMS][POINTS];
    int block_exponent [CHAINS][STREAMS];
    int window_i [CHAINS][STREAMS][TAPS];
    int window_q [CHAINS][STREAMS][TAPS];
    int peak [CHAINS][STREAMS];
    int common_exponent [STREAMS];
    int cscale [STREAMS];
    int tap_i [CHAINS][STREAMS][TAPS];
    int tap_q [CHAINS][STREAMS][TAPS];
    int stage_largest [CHAINS][STREAMS][STAGES];
    int stage_early_largest [CHAINS][STREAMS][STAGES];
    int stage_first_butterfly [CHAINS][STREAMS][STAGES];
    bit overflow;

    function new();
      for (int k = 0; k < POINTS; k++) sign_code[k] = 2'b01;
      absent = 4'b0000;
      win_start = 508;
      overflow = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        for (int n = 0; n < LTFS; n++) begin
          for (int k = 0; k < POINTS; k++) begin
            tone_i[c][n][k] = 0;
            tone_q[c][n][k] = 0;
          end
        end
      end
    endfunction

    function void accumulate(int chain);
      for (int k = 0; k < POINTS; k++) accumulate_tone(chain, k);
    endfunction

    // LTF 0 writes and the later LTFs add, so this is the sum over the four LTFs
    function void accumulate_tone(int chain, int tone);
      int sign;
      int signed_i [LTFS];
      int signed_q [LTFS];
      sign = sign_of_code(sign_code[tone]);
      for (int n = 0; n < LTFS; n++) begin
        signed_i[n] = sign * tone_i[chain][n][tone];
        signed_q[n] = sign * tone_q[chain][n][tone];
      end
      for (int s = 0; s < STREAMS; s++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < LTFS; n++) begin
          sum_i += p_matrix(s, n) * signed_i[n];
          sum_q += p_matrix(s, n) * signed_q[n];
        end
        stream_i[chain][s][tone] = sum_i;
        stream_q[chain][s][tone] = sum_q;
      end
    endfunction

    function void compute();
      for (int c = 0; c < CHAINS; c++) begin
        if (!absent[c]) accumulate(c);
      end
      transform_streams();
    endfunction

    // Everything after the accumulator, from the stream arrays
    function void transform_streams();
      overflow = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        for (int s = 0; s < STREAMS; s++) transform_one(c, s);
      end
      for (int s = 0; s < STREAMS; s++) scale_stream(s);
    endfunction

    // Transform one stream of one chain and take its window and peak
    function void transform_one(int chain, int stream);
      ksme_transform engine;
      peak[chain][stream] = 0;
      block_exponent[chain][stream] = 0;
      for (int t = 0; t < STAGES; t++) begin
        stage_largest[chain][stream][t] = 0;
        stage_early_largest[chain][stream][t] = 0;
        stage_first_butterfly[chain][stream][t] = 0;
      end
      for (int k = 0; k < TAPS; k++) begin
        window_i[chain][stream][k] = 0;
        window_q[chain][stream][k] = 0;
      end
      if (absent[chain]) return;

      engine = new();
      for (int k = 0; k < POINTS; k++) begin
        engine.re[k] = stream_i[chain][stream][k];
        engine.im[k] = stream_q[chain][stream][k];
      end
      engine.run();
      block_exponent[chain][stream] = engine.block_exponent;
      for (int t = 0; t < STAGES; t++) begin
        stage_largest[chain][stream][t] = engine.stage_largest[t];
        stage_early_largest[chain][stream][t] = engine.stage_early_largest[t];
        stage_first_butterfly[chain][stream][t] = engine.stage_first_butterfly[t];
      end
      for (int k = 0; k < TAPS; k++) take_tap(engine, chain, stream, k);
    endfunction

    function void take_tap(ksme_transform engine, int chain, int stream, int tap);
      int n;
      int largest;
      int candidate;
      n = (2 * win_start + tap) % POINTS;
      window_i[chain][stream][tap] = engine.time_re[n];
      window_q[chain][stream][tap] = engine.time_im[n];
      largest = magnitude(window_i[chain][stream][tap]);
      if (magnitude(window_q[chain][stream][tap]) > largest) largest = magnitude(window_q[chain][stream][tap]);
      candidate = peak_float(largest, engine.block_exponent);
      if (candidate > peak[chain][stream]) peak[chain][stream] = candidate;
    endfunction

    // Common exponent of one stream and its taps at the common scale
    function void scale_stream(int stream);
      int best;
      best = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (peak[c][stream] > best) best = peak[c][stream];
      end
      common_exponent[stream] = best >> 11;
      cscale[stream] = common_scale(common_exponent[stream]);
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 0; k < TAPS; k++) scale_tap(c, stream, k);
      end
    endfunction

    function void scale_tap(int chain, int stream, int tap);
      int distance;
      distance = block_exponent[chain][stream] - cscale[stream];
      if (absent[chain]) begin
        tap_i[chain][stream][tap] = 0;
        tap_q[chain][stream][tap] = 0;
      end else begin
        tap_i[chain][stream][tap] = tap_shift(window_i[chain][stream][tap], distance);
        tap_q[chain][stream][tap] = tap_shift(window_q[chain][stream][tap], distance);
      end
      if (tap_i[chain][stream][tap] > 32767 || tap_i[chain][stream][tap] < -32768) overflow = 1'b1;
      if (tap_q[chain][stream][tap] > 32767 || tap_q[chain][stream][tap] < -32768) overflow = 1'b1;
    endfunction

    function bit [19:0] scale_field();
      bit [19:0] field;
      for (int s = 0; s < STREAMS; s++) field[5*s +: 5] = cscale[s][4:0];
      return field;
    endfunction

    function bit [127:0] tap_beat(int stream, int tap);
      bit [127:0] beat;
      for (int c = 0; c < CHAINS; c++) begin
        beat[32*c +: 16] = tap_i[c][stream][tap][15:0];
        beat[32*c + 16 +: 16] = tap_q[c][stream][tap][15:0];
      end
      return beat;
    endfunction
  endclass

  // Tones of one NDP as the bench sends them, and what the top makes of them
  class ksme_ndp_plan;
    int ltf [CHAINS][$];
    int index [CHAINS][$];
    longint offset [CHAINS][$];
    int tone_i [CHAINS][LTFS][POINTS];
    int tone_q [CHAINS][LTFS][POINTS];

    // Predicted by track()
    longint start_offset;
    bit [3:0] finished;
    bit [3:0] missing;
    longint chain_end [CHAINS];
    longint end_offset;
    longint last_finish_offset;
    longint first_tone_offset;
    longint last_tone_offset;
    bit [3:0] aborted_chains;

    function new();
      for (int c = 0; c < CHAINS; c++) begin
        for (int n = 0; n < LTFS; n++) begin
          for (int k = 0; k < POINTS; k++) begin
            tone_i[c][n][k] = 0;
            tone_q[c][n][k] = 0;
          end
        end
      end
    endfunction

    function void add_tone(int chain, int ltf_index, int tone_index, longint at);
      ltf[chain].push_back(ltf_index);
      index[chain].push_back(tone_index);
      offset[chain].push_back(at);
    endfunction

    // Whole NDP on one chain, one tone every spacing cycles
    function void add_full(int chain, longint first, int spacing);
      longint at;
      at = first;
      for (int n = 0; n < LTFS; n++) begin
        for (int k = 0; k < POINTS; k++) begin
          add_tone(chain, n, k, at);
          at += spacing;
        end
      end
    endfunction

    // Drop every tone from position count on
    function void cut(int chain, int count);
      while (ltf[chain].size() > count) begin
        void'(ltf[chain].pop_back());
        void'(index[chain].pop_back());
        void'(offset[chain].pop_back());
      end
    endfunction

    // Follow the top's start rule, sequence checks and time-outs for the enabled chains.
    // A time-out declares a chain missing in its own cycle, so a tone that comes then is late.
    function void track(bit [3:0] enabled);
      longint first_finish;
      bit any_finish;
      int next_ltf [CHAINS];
      int next_index [CHAINS];

      // Start at the first (LTF 0, tone 0) of an enabled chain
      start_offset = -1;
      for (int c = 0; c < CHAINS; c++) begin
        if (enabled[c]) begin
          for (int t = 0; t < ltf[c].size(); t++) begin
            if (ltf[c][t] == 0 && index[c][t] == 0) begin
              if (start_offset < 0 || offset[c][t] < start_offset) start_offset = offset[c][t];
              break;
            end
          end
        end
      end

      // Check each chain's tones and gaps
      finished = '0;
      missing = '0;
      any_finish = 1'b0;
      first_finish = 0;
      for (int c = 0; c < CHAINS; c++) begin
        longint previous;
        longint gap;
        bit ended;
        chain_end[c] = start_offset;
        next_ltf[c] = 0;
        next_index[c] = 0;
        if (!enabled[c] || start_offset < 0) continue;
        previous = start_offset;
        gap = TONE_TIMEOUT;
        ended = 1'b0;
        for (int t = 0; t < ltf[c].size(); t++) begin
          if (offset[c][t] < start_offset) continue;
          if (offset[c][t] == start_offset && (ltf[c][t] != 0 || index[c][t] != 0)) continue;
          if (offset[c][t] >= previous + gap) break;
          if (ltf[c][t] != next_ltf[c] || index[c][t] != next_index[c]) begin
            chain_end[c] = offset[c][t];
            ended = 1'b1;
            break;
          end
          previous = offset[c][t];
          gap = (next_index[c] == POINTS - 1) ? LTF_TIMEOUT : TONE_TIMEOUT;
          if (next_index[c] == POINTS - 1) begin
            next_index[c] = 0;
            next_ltf[c]++;
          end else begin
            next_index[c]++;
          end
          if (next_ltf[c] == LTFS) begin
            finished[c] = 1'b1;
            chain_end[c] = previous;
            ended = 1'b1;
            break;
          end
        end
        if (!ended) chain_end[c] = previous + gap;
        if (finished[c] && (!any_finish || chain_end[c] < first_finish)) begin
          first_finish = chain_end[c];
          any_finish = 1'b1;
        end
      end

      // Time-out after the first finish
      for (int c = 0; c < CHAINS; c++) begin
        if (!enabled[c] || start_offset < 0) continue;
        if (any_finish && chain_end[c] >= first_finish + FINISH_TIMEOUT) begin
          finished[c] = 1'b0;
          chain_end[c] = first_finish + FINISH_TIMEOUT;
        end
        missing[c] = !finished[c];
      end

      end_offset = start_offset;
      last_finish_offset = -1;
      for (int c = 0; c < CHAINS; c++) begin
        if (!enabled[c]) continue;
        if (chain_end[c] > end_offset) end_offset = chain_end[c];
        if (finished[c] && chain_end[c] > last_finish_offset) last_finish_offset = chain_end[c];
      end
      aborted_chains = missing;

      first_tone_offset = start_offset;
      last_tone_offset = start_offset;
      for (int c = 0; c < CHAINS; c++) begin
        if (offset[c].size() == 0) continue;
        if (first_tone_offset < 0 || offset[c][0] < first_tone_offset) first_tone_offset = offset[c][0];
        if (offset[c][$] > last_tone_offset) last_tone_offset = offset[c][$];
      end
    endfunction

    function void fill_model(ksme_ndp_model model);
      for (int c = 0; c < CHAINS; c++) begin
        for (int n = 0; n < LTFS; n++) begin
          for (int k = 0; k < POINTS; k++) begin
            model.tone_i[c][n][k] = tone_i[c][n][k];
            model.tone_q[c][n][k] = tone_q[c][n][k];
          end
        end
      end
    endfunction
  endclass

  // CSI slots. An accepted NDP reserves the lowest free slot, and its slot is freed as the
  // last beat of its report moves; a header-only report frees none. A first tone in the
  // cycle in which a last beat moves already finds that beat's slot free.
  class ksme_slot_model;
    bit busy [4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int z = 0; z < 4; z++) busy[z] = 1'b0;
    endfunction

    function int count();
      int held;
      held = 0;
      for (int z = 0; z < 4; z++) held += busy[z];
      return held;
    endfunction

    function bit any_free();
      return count() < 4;
    endfunction

    // Reserve the lowest free slot and return it, or -1 with none free
    function int reserve();
      for (int z = 0; z < 4; z++) begin
        if (!busy[z]) begin
          busy[z] = 1'b1;
          return z;
        end
      end
      return -1;
    endfunction

    function void free_slot(int slot);
      busy[slot] = 1'b0;
    endfunction

    // STATUS[7:4]
    function bit [3:0] mask();
      return {busy[3], busy[2], busy[1], busy[0]};
    endfunction
  endclass

  // Schedule entries, the frame timer and due times
  class ksme_schedule_model;
    bit enable [ENTRIES];
    int responders_minus_one [ENTRIES];
    int due_time [ENTRIES];
    int window [ENTRIES];
    bit [31:0] payload [ENTRIES];
    int frame;
    bit running;
    longint run_earliest;
    longint run_latest;
    longint issued_at [ENTRIES];

    function new();
      reset();
      for (int i = 0; i < ENTRIES; i++) begin
        responders_minus_one[i] = 0;
        due_time[i] = 0;
        window[i] = 0;
        payload[i] = '0;
      end
    endfunction

    // Core reset: entry fields other than the enable bit keep their values
    function void reset();
      for (int i = 0; i < ENTRIES; i++) begin
        enable[i] = 1'b0;
        issued_at[i] = -1;
      end
      frame = 'h3FFFF;
      running = 1'b0;
      run_earliest = 0;
      run_latest = 0;
    endfunction

    function longint frame_cycles();
      return (longint'(frame) + 1) * 64;
    endfunction

    function longint due_offset(int entry);
      return longint'(due_time[entry]) * 64 + entry;
    endfunction

    // Whether entry fell due after its last issue and by cycle at. The timer started
    // between run_earliest and run_latest: certain asks for a due that falls inside that
    // interval for every start, possible for a due that falls inside it for some start.
    function bit pending(int entry, longint at, bit certain);
      longint early;
      longint late;
      if (!running || !enable[entry]) return 1'b0;
      early = run_earliest + due_offset(entry);
      late = run_latest + due_offset(entry);
      for (longint k = 0; k < 1000; k++) begin
        longint due_first;
        longint due_last;
        due_first = early + k * frame_cycles();
        due_last = late + k * frame_cycles();
        if (due_first > at) break;
        if (certain && due_last <= at && due_first > issued_at[entry]) return 1'b1;
        if (!certain && due_last > issued_at[entry]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [63:0] descriptor_of(int entry);
      return descriptor(entry, responders_minus_one[entry], window[entry], payload[entry]);
    endfunction
  endclass

endpackage
