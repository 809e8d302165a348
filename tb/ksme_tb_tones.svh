// Tone source, receive bus and NDP acceptance

  typedef struct {
    longint at;
    int ltf;
    int index;
    int value_i;
    int value_q;
  } tone_event_t;

  class ndp_record;
    ksme_ndp_plan plan;
    string label;
    longint base;
    longint start_cycle;
    longint end_cycle;
    bit [3:0] enabled;
    int expected;
    int decision;
    bit dead;
  endclass

  tone_event_t tone_queue [CHAINS][$];
  longint last_tone_at [CHAINS];
  ndp_record starts [$];
  ndp_record ends [$];
  ndp_record launched [$];
  longint last_ndp_end;
  longint ltf_busy_until;
  longint ltf_free_from;
  longint accepted_starts [$];
  bit [519:0] rx_history [8];

  task automatic tones_init();
    for (int c = 0; c < CHAINS; c++) begin
      tone_queue[c].delete();
      last_tone_at[c] = -100;
    end
    starts.delete();
    ends.delete();
    launched.delete();
    last_ndp_end = -1000000;
    ltf_busy_until = -1000000;
    ltf_free_from = -1000000;
    accepted_starts.delete();
    for (int i = 0; i < 8; i++) rx_history[i] = '0;
  endtask

  // Stimulus shapes, kept in a class so that Verilator builds each once instead of in every caller
  class tone_maker;
    // Build a multipath channel per responder
    static function void fill_channel(ksme_ndp_plan plan, int chain, int responders, int amplitude,
                                         int noise);
      real path_gain_i [4][6];
      real path_gain_q [4][6];
      int path_delay [4][6];
      for (int r = 0; r < 4; r++) begin
        for (int p = 0; p < 6; p++) begin
          real scale;
          scale = (p == 0) ? 1.0 : 0.5 / p;
          path_delay[r][p] = (p == 0) ? int'($urandom_range(4, 0)) : int'($urandom_range(46, 0)) - 6;
          path_gain_i[r][p] = scale * ($urandom_range(2000, 0) - 1000) / 1000.0;
          path_gain_q[r][p] = scale * ($urandom_range(2000, 0) - 1000) / 1000.0;
        end
      end
      for (int k = 0; k < POINTS; k++) begin
        real h_i [4];
        real h_q [4];
        for (int r = 0; r < 4; r++) begin
          h_i[r] = 0.0;
          h_q[r] = 0.0;
          if (r >= responders) continue;
          for (int p = 0; p < 6; p++) begin
            real angle;
            angle = -2.0 * 3.14159265358979 * k * path_delay[r][p] / 1024.0;
            h_i[r] += path_gain_i[r][p] * $cos(angle) - path_gain_q[r][p] * $sin(angle);
            h_q[r] += path_gain_i[r][p] * $sin(angle) + path_gain_q[r][p] * $cos(angle);
          end
        end
        for (int n = 0; n < LTFS; n++) begin
          real sum_i;
          real sum_q;
          sum_i = 0.0;
          sum_q = 0.0;
          for (int r = 0; r < 4; r++) begin
            sum_i += p_matrix(r, n) * h_i[r];
            sum_q += p_matrix(r, n) * h_q[r];
          end
          plan.tone_i[chain][n][k] = tone_maker::clip12(int'(sum_i * amplitude / 2.0) + int'($urandom_range(2 * noise, 0)) - noise);
          plan.tone_q[chain][n][k] = tone_maker::clip12(int'(sum_q * amplitude / 2.0) + int'($urandom_range(2 * noise, 0)) - noise);
        end
      end
    endfunction

    static function int clip12(int value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return value;
    endfunction

    static function void fill_random(ksme_ndp_plan plan, int chain, int amplitude);
      for (int n = 0; n < LTFS; n++) begin
        for (int k = 0; k < POINTS; k++) begin
          plan.tone_i[chain][n][k] = tone_maker::clip12(int'($urandom_range(2 * amplitude, 0)) - amplitude);
          plan.tone_q[chain][n][k] = tone_maker::clip12(int'($urandom_range(2 * amplitude, 0)) - amplitude);
        end
      end
    endfunction

    // Send count tones, then break the sequence
    static function void add_short(ksme_ndp_plan plan, int chain, longint first, int count);
      for (int k = 0; k < count; k++) plan.add_tone(chain, 0, k, first + TONE_SPACING * k);
      plan.add_tone(chain, 1, 0, first + TONE_SPACING * count);
    endfunction

    // Put a stage's largest point in its last butterfly
    static function void late_largest(int stage, int amplitude, output int value_i [POINTS],
                                         output int value_q [POINTS]);
      real re [POINTS];
      real im [POINTS];
      real largest;
      int quarter;
      int group;
      for (int n = 0; n < POINTS; n++) begin
        re[n] = 0.0;
        im[n] = 0.0;
      end

      // Set the last butterfly's points equal
      quarter = 256 >> (2 * stage);
      group = (1 << (2 * stage)) - 1;
      for (int m = 0; m < 4; m++) re[group * 4 * quarter + quarter - 1 + m * quarter] = 1.0;

      // Undo the earlier stages
      for (int s = stage - 1; s >= 0; s--) begin
        int q;
        q = 256 >> (2 * s);
        for (int g = 0; g < (1 << (2 * s)); g++) begin
          for (int j = 0; j < q; j++) begin
            real y_re [4];
            real y_im [4];
            for (int m = 0; m < 4; m++) begin
              real angle;
              int p;
              p = g * 4 * q + j + m * q;
              angle = -2.0 * 3.14159265358979 * m * j * (1 << (2 * s)) / 1024.0;
              y_re[m] = re[p] * $cos(angle) - im[p] * $sin(angle);
              y_im[m] = re[p] * $sin(angle) + im[p] * $cos(angle);
            end
            for (int m = 0; m < 4; m++) begin
              real sum_re;
              real sum_im;
              sum_re = 0.0;
              sum_im = 0.0;
              for (int k = 0; k < 4; k++) begin
                // times j^(-km)
                case ((k * m) % 4)
                  0: begin sum_re += y_re[k]; sum_im += y_im[k]; end
                  1: begin sum_re += y_im[k]; sum_im -= y_re[k]; end
                  2: begin sum_re -= y_re[k]; sum_im -= y_im[k]; end
                  default: begin sum_re -= y_im[k]; sum_im += y_re[k]; end
                endcase
              end
              re[g * 4 * q + j + m * q] = sum_re / 4.0;
              im[g * 4 * q + j + m * q] = sum_im / 4.0;
            end
          end
        end
      end

      largest = 0.0;
      for (int n = 0; n < POINTS; n++) begin
        if (re[n] > largest) largest = re[n];
        if (-re[n] > largest) largest = -re[n];
        if (im[n] > largest) largest = im[n];
        if (-im[n] > largest) largest = -im[n];
      end
      for (int n = 0; n < POINTS; n++) begin
        value_i[n] = int'(re[n] * amplitude / largest);
        value_q[n] = int'(im[n] * amplitude / largest);
      end
    endfunction

    // Build tones whose streams are 4 x h[s]
    static function void set_streams(ksme_ndp_plan plan, int chain, int h_i [STREAMS][POINTS],
                                        int h_q [STREAMS][POINTS]);
      for (int k = 0; k < POINTS; k++) begin
        for (int n = 0; n < LTFS; n++) begin
          int sum_i;
          int sum_q;
          sum_i = 0;
          sum_q = 0;
          for (int s = 0; s < STREAMS; s++) begin
            sum_i += p_matrix(s, n) * h_i[s][k];
            sum_q += p_matrix(s, n) * h_q[s][k];
          end
          plan.tone_i[chain][n][k] = tone_maker::clip12(sum_i);
          plan.tone_q[chain][n][k] = tone_maker::clip12(sum_q);
        end
      end
    endfunction

    // Put each stream's path at a delay outside the window, with a weak echo at a delay inside it
    static function void fill_outside(ksme_ndp_plan plan, int chain, int amplitude, int path_delay [STREAMS],
                                      int echo_delay, real echo_gain [STREAMS]);
      int h_i [STREAMS][POINTS];
      int h_q [STREAMS][POINTS];
      for (int s = 0; s < STREAMS; s++) begin
        real path_phase;
        real echo_phase;
        path_phase = 2.0 * 3.14159265358979 * $urandom_range(999, 0) / 1000.0;
        echo_phase = 2.0 * 3.14159265358979 * $urandom_range(999, 0) / 1000.0;
        for (int k = 0; k < POINTS; k++) begin
          real path_angle;
          real echo_angle;
          path_angle = path_phase - 2.0 * 3.14159265358979 * k * path_delay[s] / 1024.0;
          echo_angle = echo_phase - 2.0 * 3.14159265358979 * k * echo_delay / 1024.0;
          h_i[s][k] = int'(amplitude * ($cos(path_angle) + echo_gain[s] * $cos(echo_angle)));
          h_q[s][k] = int'(amplitude * ($sin(path_angle) + echo_gain[s] * $sin(echo_angle)));
        end
      end
      tone_maker::set_streams(plan, chain, h_i, h_q);
    endfunction

    static function void fill_extreme(ksme_ndp_plan plan, int chain);
      for (int n = 0; n < LTFS; n++) begin
        for (int k = 0; k < POINTS; k++) begin
          plan.tone_i[chain][n][k] = $urandom_range(1, 0) ? 2047 : -2048;
          plan.tone_q[chain][n][k] = $urandom_range(1, 0) ? 2047 : -2048;
        end
      end
    endfunction

    static function bit [1:0] random_code();
      int draw;
      draw = $urandom_range(15, 0);
      if (draw == 0) return 2'b00;
      if (draw == 1) return 2'b10;
      return (draw < 9) ? 2'b01 : 2'b11;
    endfunction

    // Build a flat channel with noise on null tones
    static function void fill_flat(ksme_ndp_plan plan, int chain, bit [1:0] codes [POINTS],
                                   int value_i, int value_q);
      for (int n = 0; n < LTFS; n++) begin
        for (int k = 0; k < POINTS; k++) begin
          int sign;
          sign = sign_of_code(codes[k]);
          if (sign == 0) begin
            plan.tone_i[chain][n][k] = int'($urandom_range(1000, 0)) - 500;
            plan.tone_q[chain][n][k] = int'($urandom_range(1000, 0)) - 500;
          end else begin
            plan.tone_i[chain][n][k] = p_matrix(0, n) * sign * value_i;
            plan.tone_q[chain][n][k] = p_matrix(0, n) * sign * value_q;
          end
        end
      end
    endfunction

    // Send -2048 where the sign is -1
    static function void fill_corner(ksme_ndp_plan plan, int chain, int count);
      for (int k = 0; k < count; k++) begin
        for (int n = 0; n < LTFS; n++) begin
          plan.tone_i[chain][n][k] = (p_matrix(0, n) > 0) ? -2048 : 2047;
          plan.tone_q[chain][n][k] = (p_matrix(3, n) > 0) ? -2048 : 2047;
        end
      end
    endfunction
  endclass

  function automatic ksme_ndp_plan full_plan(int skew [CHAINS]);
    ksme_ndp_plan plan;
    plan = new();
    for (int c = 0; c < CHAINS; c++) plan.add_full(c, skew[c], TONE_SPACING);
    return plan;
  endfunction

  function automatic ksme_ndp_plan short_plan(int count);
    ksme_ndp_plan plan;
    plan = new();
    for (int c = 0; c < CHAINS; c++) tone_maker::add_short(plan, c, 0, count);
    return plan;
  endfunction

  // Queue the tones of an NDP
  function automatic ndp_record launch(ksme_ndp_plan plan, longint base, string label, int expected);
    ndp_record rec;
    rec = new();
    rec.plan = plan;
    rec.label = label;
    rec.base = base;
    rec.enabled = reg_chain_en[3:0];
    rec.expected = expected;
    rec.decision = -1;
    rec.dead = 1'b0;
    plan.track(rec.enabled);
    rec.start_cycle = base + plan.start_offset;
    rec.end_cycle = base + plan.end_offset;
    if (plan.start_offset < 0) begin
      rec.start_cycle = base + plan.first_tone_offset;
      rec.end_cycle = base + plan.last_tone_offset;
    end
    if (rec.start_cycle <= cycle + 2) bench_error($sformatf("%s starts in the past", label));
    if (rec.start_cycle < last_ndp_end + 32) bench_error($sformatf("%s starts before the previous NDP ends", label));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < plan.ltf[c].size(); t++) begin
        tone_event_t event_entry;
        event_entry.at = base + plan.offset[c][t];
        event_entry.ltf = plan.ltf[c][t];
        event_entry.index = plan.index[c][t];
        event_entry.value_i = plan.tone_i[c][event_entry.ltf][event_entry.index];
        event_entry.value_q = plan.tone_q[c][event_entry.ltf][event_entry.index];
        if (tone_queue[c].size() > 0 && event_entry.at < tone_queue[c][$].at + TONE_SPACING) begin
          bench_error($sformatf("%s: chain %0d tones closer than four cycles", label, c));
        end
        if (rec.enabled[c] && event_entry.ltf == 0 && event_entry.at > rec.end_cycle) begin
          bench_error($sformatf("%s: chain %0d sends LTF 0 after the NDP ends", label, c));
        end
        tone_queue[c].push_back(event_entry);
      end
    end
    last_ndp_end = rec.end_cycle;
    if (plan.start_offset < 0) begin
      $display("bench: %s queued from cycle %0d to %0d, starting no NDP", label, rec.start_cycle, rec.end_cycle);
      return rec;
    end
    starts.push_back(rec);
    launched.push_back(rec);
    $display("bench: %s queued, first tone at cycle %0d, ends at %0d, missing %b", label,
             rec.start_cycle, rec.end_cycle, plan.missing);
    return rec;
  endfunction

  function automatic longint last_tone_of(ndp_record rec);
    return rec.base + rec.plan.last_tone_offset;
  endfunction

  function automatic longint last_finish_of(ndp_record rec);
    return rec.base + rec.plan.last_finish_offset;
  endfunction

  // Decide an NDP at its first tone
  task automatic decide(ndp_record rec, longint now);
    bit in_window;
    bit slot_free;
    bit ltf_free;
    bit ready;
    ndp_decision_t decision;
    string names [3];
    names[0] = "accepted";
    names[1] = "refused";
    names[2] = "skipped";

    in_window = window_open && window_serves(window_opened, window_descriptor[31:16], now);
    slot_free = slots.any_free();
    ltf_free = now >= ltf_free_from;
    if (now >= ltf_busy_until && now < ltf_free_from) begin
      bench_error($sformatf("%s starts when an LTF store may or may not be free", rec.label));
    end
    ready = !core_in_reset && now - core_release_at >= CORE_READY_CYCLES;
    if (now - sign_update_changed < EDGE_MARGIN || now - config_changed < EDGE_MARGIN) begin
      bench_error($sformatf("%s starts while a register write lands", rec.label));
    end
    if (rec.enabled != reg_chain_en[3:0]) bench_error($sformatf("%s: CHAIN_EN changed after launch", rec.label));

    decision = ndp_decision(in_window, slot_free, ltf_free, ready, reg_sign_update);
    rec.decision = int'(decision);
    $display("bench: %s %s at cycle %0d (window %0d, slots %b, LTF free %0d, ready %0d, SIGN_UPDATE %0d)",
             rec.label, names[rec.decision], now, in_window, slots.mask(), ltf_free, ready, reg_sign_update);
    if (rec.expected >= 0 && rec.expected != rec.decision) begin
      bench_error($sformatf("%s was meant to be %s", rec.label, names[rec.expected]));
    end

    case (decision)
      NDP_ACCEPT: begin
        expected_report report;
        longint abort_latest;
        window_open = 1'b0;
        window_closed_at = now;
        accepted_starts.push_back(now);
        report = new();
        report.slot = slots.reserve();
        report.status = STATUS_MEASURED;
        report.entry = window_entry;
        report.responders_minus_one = window_descriptor[9:8];
        report.descriptor_word = window_descriptor;
        report.end_cycle = rec.end_cycle;
        report.missing = rec.plan.missing | ~rec.enabled;
        report.label = rec.label;
        report.measure = 1'b1;
        report.last_tone = (rec.plan.finished != 0) ? last_finish_of(rec) : last_tone_of(rec);
        report.model = new();
        rec.plan.fill_model(report.model);
        report.model.sign_code = sign_table;
        report.model.absent = report.missing;
        report.model.win_start = reg_win_start;
        expect_report(report);

        note_ltf_release(rec, now);
      end
      NDP_REFUSE: begin
        skip_count++;
        expect_header_only(STATUS_REFUSED, now, $sformatf("entry %0d, %s refused", window_entry, rec.label));
        window_open = 1'b0;
        window_closed_at = now;
      end
      default: begin
        skip_count++;
      end
    endcase
    ends.push_back(rec);
  endtask

  // The LTF stores are free exactly G_MIN after the last tone when the chains finish
  // together, and a missing chain's store is busy for at least G_MIN after the cycle in
  // which it is declared missing. Skewed finishes and aborts delay the last pass by an
  // amount the specification leaves open, so only a wide margin is taken as free then.
  task automatic note_ltf_release(ndp_record rec, longint now);
    longint first_finish;
    longint last_finish;
    longint last_abort;
    bit any_finish;
    bit any_abort;
    any_finish = 1'b0;
    any_abort = 1'b0;
    first_finish = 0;
    last_finish = -1000000;
    last_abort = -1000000;
    for (int c = 0; c < CHAINS; c++) begin
      longint at;
      at = rec.base + rec.plan.chain_end[c];
      if (!rec.enabled[c]) begin
        any_abort = 1'b1;
        if (now > last_abort) last_abort = now;
      end else if (rec.plan.missing[c]) begin
        any_abort = 1'b1;
        if (at > last_abort) last_abort = at;
      end else begin
        if (!any_finish || at < first_finish) first_finish = at;
        if (at > last_finish) last_finish = at;
        any_finish = 1'b1;
      end
    end
    ltf_busy_until = last_finish + G_MIN;
    if (last_abort + G_MIN > ltf_busy_until) ltf_busy_until = last_abort + G_MIN;
    if (!any_abort && last_finish - first_finish <= 50) begin
      ltf_free_from = last_finish + G_MIN;
    end else begin
      ltf_free_from = ((last_abort > last_finish) ? last_abort : last_finish) + G_MIN + 300;
    end
  endtask

  task automatic ndp_end(ndp_record rec);
    if (rec.dead) return;
    for (int c = 0; c < CHAINS; c++) begin
      if (rec.enabled[c] && rec.plan.missing[c]) missing_count++;
    end
  endtask

  // Drop the NDPs in flight
  task automatic kill_ndps();
    foreach (ends[i]) ends[i].dead = 1'b1;
    ends.delete();
    last_ndp_end = -1000000;
    ltf_busy_until = -1000000;
    ltf_free_from = -1000000;
  endtask

  function automatic void cancel_tones();
    for (int c = 0; c < CHAINS; c++) tone_queue[c].delete();
    starts.delete();
  endfunction

  task automatic ndp_tick(longint now);
    while (starts.size() > 0 && starts[0].start_cycle <= now) begin
      ndp_record rec;
      rec = starts.pop_front();
      if (rec.start_cycle < now) bench_error($sformatf("%s missed its start", rec.label));
      decide(rec, now);
    end
    for (int i = 0; i < ends.size(); i++) begin
      if (ends[i].end_cycle <= now) begin
        ndp_end(ends[i]);
        ends.delete(i);
        i--;
      end
    end
  endtask

  // Drive tones, with noise on idle slices
  task automatic drive_tones(longint now);
    logic [3:0] valid;
    logic [47:0] value_i;
    logic [47:0] value_q;
    logic [39:0] index;
    logic [7:0] ltf;
    valid = '0;
    value_i = {$urandom, $urandom};
    value_q = {$urandom, $urandom};
    index = {$urandom, $urandom};
    ltf = 8'($urandom);
    for (int c = 0; c < CHAINS; c++) begin
      if (tone_queue[c].size() > 0 && tone_queue[c][0].at < now) begin
        bench_error($sformatf("chain %0d tone scheduled for cycle %0d, now %0d", c, tone_queue[c][0].at, now));
        void'(tone_queue[c].pop_front());
      end
      if (tone_queue[c].size() > 0 && tone_queue[c][0].at == now) begin
        tone_event_t event_entry;
        event_entry = tone_queue[c].pop_front();
        valid[c] = 1'b1;
        value_i[12*c +: 12] = event_entry.value_i[11:0];
        value_q[12*c +: 12] = event_entry.value_q[11:0];
        index[10*c +: 10] = event_entry.index[9:0];
        ltf[2*c +: 2] = event_entry.ltf[1:0];
        if (now - last_tone_at[c] < TONE_SPACING) bench_error($sformatf("chain %0d tones too close", c));
        last_tone_at[c] = now;
      end
    end
    tone_valid <= valid;
    tone_i <= value_i;
    tone_q <= value_q;
    tone_index <= index;
    tone_ltf <= ltf;
  endtask

  // Drive and check the receive bus
  task automatic drive_rxbus(longint now);
    bit [519:0] word;
    for (int w = 0; w < 17; w++) word[32*w +: 32] = $urandom;
    word[519:512] = 8'($urandom);
    if (now >= 8 && rxbus_out !== rx_history[(now - 4) % 8]) begin
      fail($sformatf("rxbus_out in cycle %0d differs from rxbus_in of cycle %0d", now - 1, now - 4));
    end
    rx_history[now % 8] = word;
    rxbus_in <= word;
  endtask

  // Observe, update the model, drive. The first tones of a cycle are decided after that
  // cycle's descriptor transfer and report beats are seen, and before its window closes.
  always @(posedge clk) begin
    longint now;
    now = cycle;
    if (clocks_started && !run_over) begin
      observe_mac(now);
      ndp_tick(now - 1);
      window_tick(now - 1);
      drive_tones(now);
      drive_rxbus(now);
      drive_mac(now);
    end
  end

  task automatic bench_init();
    ring_init();
    mac_init();
    tones_init();
  endtask

  function automatic longint all_tones_sent_at();
    longint latest;
    latest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (tone_queue[c].size() > 0 && tone_queue[c][$].at > latest) latest = tone_queue[c][$].at;
    end
    return latest;
  endfunction

  // Wait for every tone and report
  task automatic wait_quiet(longint limit);
    longint give_up;
    give_up = cycle;
    if (all_tones_sent_at() > give_up) give_up = all_tones_sent_at();
    if (last_ndp_end > give_up) give_up = last_ndp_end;
    give_up += limit;
    while (cycle < give_up) begin
      if (all_tones_sent_at() < cycle && starts.size() == 0 && ends.size() == 0 && reports.size() == 0
          && !report_active) begin
        return;
      end
      #(60.0 * clk_period_ns);
      @(posedge clk);
    end
    fail($sformatf("%0d expected reports did not come within %0d cycles", reports.size() + report_active, limit));
    foreach (reports[i]) $display("bench: still expected: %s", reports[i].label);
  endtask
