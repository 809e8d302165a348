// Bench runs

  localparam int LONG_WINDOW = 30000;
  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;
  localparam int SKIP = 2;
  localparam int NO_EXPECTATION = -1;

  int no_skew [CHAINS] = '{0, 0, 0, 0};

  // Release the ring reset, then the core reset
  task automatic bring_up(bit wait_for_ready);
    repeat (64) @(posedge clk);
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    core_reset_end();

    // Wait 40 idle bytes, because the station's own reset is stretched past the
    // synchronizer before it counts the five idle bytes
    ring_idle(40);
    expect_register(ADDR_ID, RING_ID, "ID");
    if (wait_for_ready) begin
      wait_ready();
      expect_register(ADDR_RING_STATUS, 0, "RING_STATUS out of reset");
    end
  endtask

  task automatic wait_window(int limit);
    longint give_up;
    give_up = cycle + limit;
    while (!window_open && cycle < give_up) @(posedge clk);
    if (!window_open) fail("no descriptor window opened");
  endtask

  function automatic bit [31:0] random_payload();
    return $urandom;
  endfunction

  function automatic ksme_ndp_plan channel_plan(int skew [CHAINS], int responders, int amplitude, int noise);
    ksme_ndp_plan plan;
    plan = full_plan(skew);
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_channel(plan, c, responders, amplitude, noise);
    return plan;
  endfunction

  function automatic longint mean_period();
    if (accepted_starts.size() < 2) return 0;
    return (accepted_starts[$] - accepted_starts[0]) / (accepted_starts.size() - 1);
  endfunction

  // Run back-to-back NDPs at the shortest gap
  task automatic test_workload();
    ndp_record rec;
    longint base;
    longint period;
    bring_up(1'b1);
    for (int e = 0; e < 3; e++) program_entry(e, 4, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
    base = cycle + 200;
    for (int n = 0; n < 3; n++) begin
      rec = launch(channel_plan(no_skew, 4, 400, 3), base, $sformatf("NDP %0d", n), ACCEPT);
      base = last_finish_of(rec) + G_MIN;
    end
    wait_quiet(12000);
    period = mean_period();
    $display("FIGURE ndp_latency_cycles %0d", worst_latency);
    $display("FIGURE ndp_period_cycles %0d", period);
    if (latency_samples != 3) fail($sformatf("%0d latencies measured, expected 3", latency_samples));
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency %0d above %0d", worst_latency, LATENCY_LIMIT));
    if (period == 0 || period > PERIOD_LIMIT) fail($sformatf("period %0d outside 1 to %0d", period, PERIOD_LIMIT));
    check_counters("after the workload");
  endtask

  // Send full-scale and tiny NDPs and late-largest stages
  task automatic test_scale();
    ksme_ndp_plan plan;
    ksme_ndp_model check;
    ndp_record rec;
    longint base;
    int h_i [STREAMS][POINTS];
    int h_q [STREAMS][POINTS];
    bring_up(1'b1);

    // Set tones 0 to 15 to -1 and 16 to 19 to null
    write_register(ADDR_SIGN_UPDATE, 1);
    for (int b = 0; b < 4; b++) write_register(ADDR_SIGN + b, 'hFF);
    write_register(ADDR_SIGN + 4, 'h88);
    write_register(ADDR_SIGN_UPDATE, 0);
    for (int e = 0; e < 2; e++) program_entry(e, 4, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    // Build full scale on chains 0 and 3
    plan = full_plan(no_skew);
    tone_maker::fill_extreme(plan, 0);
    for (int s = 0; s < STREAMS; s++) tone_maker::late_largest(s, 500, h_i[s], h_q[s]);
    tone_maker::set_streams(plan, 1, h_i, h_q);
    tone_maker::late_largest(4, 500, h_i[0], h_q[0]);
    for (int s = 1; s < STREAMS; s++) begin
      for (int k = 0; k < POINTS; k++) begin
        h_i[s][k] = int'($urandom_range(100, 0)) - 50;
        h_q[s][k] = int'($urandom_range(100, 0)) - 50;
      end
    end
    tone_maker::set_streams(plan, 2, h_i, h_q);
    tone_maker::fill_extreme(plan, 3);
    tone_maker::fill_corner(plan, 3, 16);

    // Check the late-largest stages in the model first
    check = new();
    plan.fill_model(check);
    check.sign_code = sign_table;
    check.compute();
    for (int s = 0; s < STAGES; s++) begin
      int chain;
      int stream;
      chain = (s < 4) ? 1 : 2;
      stream = (s < 4) ? s : 0;
      $display("bench: chain %0d stream %0d stage %0d: largest %0d in butterfly %0d, %0d before the last 16",
               chain, stream, s, check.stage_largest[chain][stream][s],
               check.stage_first_butterfly[chain][stream][s], check.stage_early_largest[chain][stream][s]);
      if (check.stage_first_butterfly[chain][stream][s] != BUTTERFLIES - 1
          || bit_length(check.stage_early_largest[chain][stream][s]) >= bit_length(check.stage_largest[chain][stream][s])) begin
        bench_error($sformatf("stage %0d's largest point is not confined to its last butterfly", s));
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      $display("bench: full scale: stream %0d block exponents %0d %0d %0d %0d, Cs %0d", s,
               check.block_exponent[0][s], check.block_exponent[1][s], check.block_exponent[2][s],
               check.block_exponent[3][s], check.cscale[s]);
    end
    base = cycle + 400;
    rec = launch(plan, base, "full-scale NDP", ACCEPT);

    // Send a few LSBs on chains 0 to 2
    plan = full_plan(no_skew);
    for (int c = 0; c < 3; c++) tone_maker::fill_random(plan, c, 1);
    base = last_finish_of(rec) + G_MIN;
    rec = launch(plan, base, "tiny NDP", ACCEPT);
    wait_quiet(12000);
    check_counters("after the scale NDPs");
  endtask

  // Send a strong NDP, a weak one and one with its paths outside the window
  task automatic test_peaks();
    ksme_ndp_plan plan;
    ndp_record rec;
    longint base;
    int skew_strong [CHAINS] = '{0, 150, 40, 230};
    int skew_weak [CHAINS] = '{200, 30, 0, 120};
    int outside_amplitude [CHAINS] = '{470, 260, 90, 30};
    real echo_gain [STREAMS] = '{0.012, 0.05, 0.0, 0.004};
    ksme_ndp_model check;
    bring_up(1'b1);
    program_entry(0, 4, 1, LONG_WINDOW, random_payload());
    program_entry(1, 2, 1, LONG_WINDOW, random_payload());
    program_entry(2, 4, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    base = cycle + 200;
    rec = launch(channel_plan(skew_strong, 4, 450, 2), base, "strong NDP", ACCEPT);
    wait_until(last_tone_of(rec) + 20);

    // Disable chain 2, which starts first with the strongest tones
    write_register(ADDR_CHAIN_EN, 'hB);
    plan = full_plan(skew_weak);
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_channel(plan, c, 2, (c == 2) ? 900 : 3 + 2 * c, 1);
    rec = launch(plan, last_tone_of(rec) + G_MIN + 400, "weak NDP with chain 2 disabled", ACCEPT);
    wait_until(last_tone_of(rec) + 20);

    // Place every path outside the window, with echoes inside it 26 to 48 dB down or none
    write_register(ADDR_CHAIN_EN, 'hF);
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) begin
      int path_delay [STREAMS];
      for (int s = 0; s < STREAMS; s++) path_delay[s] = 150 + 170 * s + 23 * c + int'($urandom_range(20, 0));
      tone_maker::fill_outside(plan, c, outside_amplitude[c], path_delay, 12, echo_gain);
    end

    // Check that the weak echoes leave the window peak at bit 8 or below while the block
    // exponents reach 6, so that Cs turns on the peak's low bits
    check = new();
    plan.fill_model(check);
    check.sign_code = sign_table;
    check.compute();
    for (int s = 0; s < STREAMS; s++) begin
      int highest_exponent;
      highest_exponent = 0;
      for (int c = 0; c < CHAINS; c++) begin
        int lead;
        lead = (check.peak[c][s] == 0) ? -1 : (check.peak[c][s] >> 11) - check.block_exponent[c][s] - 1;
        $display("bench: outside the window: chain %0d stream %0d block exponent %0d, window peak's leading one at bit %0d",
                 c, s, check.block_exponent[c][s], lead);
        if (check.block_exponent[c][s] > highest_exponent) highest_exponent = check.block_exponent[c][s];
        if (echo_gain[s] < 0.02 && lead > 8) bench_error($sformatf("stream %0d's window peak on chain %0d lies above bit 8", s, c));
      end
      $display("bench: outside the window: stream %0d common exponent %0d, Cs %0d", s, check.common_exponent[s], check.cscale[s]);
      if (highest_exponent < 6) bench_error($sformatf("stream %0d's block exponents stay below 6", s));
    end
    rec = launch(plan, last_tone_of(rec) + G_MIN + 400, "NDP with its paths outside the window", ACCEPT);
    wait_quiet(12000);
    check_counters("after the peak NDPs");
  endtask

  // Stop chains early
  task automatic test_stop();
    ksme_ndp_plan plan;
    ndp_record rec;
    longint base;
    longint at;
    bring_up(1'b1);
    program_entry(0, 4, 1, LONG_WINDOW, random_payload());
    program_entry(1, 1, 1, LONG_WINDOW, random_payload());
    program_entry(2, 2, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    // Stop chain 1 after LTF 2 and cut chain 2's LTF 1
    plan = new();
    plan.add_full(0, 0, TONE_SPACING);
    plan.add_full(1, 0, TONE_SPACING);
    plan.cut(1, 3 * POINTS);
    at = 0;
    for (int n = 0; n < LTFS; n++) begin
      for (int k = 0; k < ((n == 1) ? 700 : POINTS); k++) begin
        plan.add_tone(2, n, k, at);
        at += TONE_SPACING;
      end
    end
    plan.add_full(3, 0, TONE_SPACING);
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_channel(plan, c, 4, 350, 2);
    base = cycle + 200;
    rec = launch(plan, base, "NDP with two chains missing", ACCEPT);
    if (rec.plan.missing != 4'b0110) bench_error("chains 1 and 2 should be missing");

    // Stop every chain inside LTF 1
    plan = new();
    for (int c = 0; c < CHAINS; c++) begin
      plan.add_full(c, 0, TONE_SPACING);
      plan.cut(c, POINTS + 100 + 200 * c);
      tone_maker::fill_channel(plan, c, 1, 300, 1);
    end
    base = rec.end_cycle + G_MIN + 400;
    rec = launch(plan, base, "NDP in which every chain stops", ACCEPT);

    // Send a normal NDP after the time-out
    base = rec.end_cycle + G_MIN + 400;
    rec = launch(channel_plan(no_skew, 2, 500, 2), base, "NDP after the time-out", ACCEPT);
    wait_quiet(12000);
    check_counters("after the stopped chains");
  endtask

  // Load the sign table and send a flat channel
  task automatic test_flat();
    ksme_ndp_plan plan;
    ndp_record rec;
    int value;
    bit [1:0] codes [POINTS];
    int flat_i [CHAINS] = '{700, -300, 450, 90};
    int flat_q [CHAINS] = '{-250, 600, 80, -520};
    bring_up(1'b1);
    for (int e = 0; e < 3; e++) program_entry(e, 1, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    // Write the table without SIGN_UPDATE
    write_register_expect(ADDR_SIGN + 5, 'h12, 1'b1);
    expect_register(ADDR_SIGN + 5, 'h55, "SIGN[5] after a refused write");

    // Set SIGN_UPDATE during an NDP
    rec = launch(short_plan(200), cycle + 100, "short NDP", ACCEPT);
    wait_until(rec.start_cycle + 20);
    write_register_expect(ADDR_SIGN_UPDATE, 1, 1'b1);
    if (cycle >= rec.end_cycle) bench_error("the SIGN_UPDATE write ended after the NDP");
    expect_register(ADDR_SIGN_UPDATE, 0, "SIGN_UPDATE after a refused set");
    wait_until(rec.end_cycle + 20);

    // Open the table and send an NDP
    write_register(ADDR_SIGN_UPDATE, 1);
    expect_register(ADDR_SIGN_UPDATE, 1, "SIGN_UPDATE after a set");
    rec = launch(short_plan(40), rec.end_cycle + G_MIN + 400, "NDP during the table update", REFUSE);

    // Write a random table
    $display("bench: writing the sign table");
    for (int k = 0; k < POINTS; k++) codes[k] = tone_maker::random_code();
    for (int b = 0; b < 256; b++) begin
      write_register(ADDR_SIGN + b, {codes[4 * b + 3], codes[4 * b + 2], codes[4 * b + 1], codes[4 * b]});
    end
    for (int b = 0; b < 256; b += 51) begin
      expect_register(ADDR_SIGN + b, {codes[4 * b + 3], codes[4 * b + 2], codes[4 * b + 1], codes[4 * b]},
                      $sformatf("SIGN[%0d]", b));
    end
    if (cycle < rec.end_cycle + 64) wait_until(rec.end_cycle + 64);
    write_register(ADDR_SIGN_UPDATE, 0);

    // Send the flat channel with the table's signs
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_flat(plan, c, codes, flat_i[c], flat_q[c]);
    rec = launch(plan, cycle + 400, "flat NDP", ACCEPT);
    wait_quiet(12000);
    if (last_beats.size() != 1 + TAPS) begin
      fail($sformatf("the flat NDP's report has %0d beats", last_beats.size()));
      return;
    end

    // Measure delay 0, window tap 8 at the reset WIN_START
    for (int c = 0; c < CHAINS; c++) begin
      real energy;
      real at_zero;
      energy = 0.0;
      at_zero = 0.0;
      for (int k = 0; k < TAPS; k++) begin
        real i_value;
        real q_value;
        i_value = $signed(last_beats[1 + k][32*c +: 16]);
        q_value = $signed(last_beats[1 + k][32*c + 16 +: 16]);
        energy += i_value * i_value + q_value * q_value;
        if (k == 8) at_zero = i_value * i_value + q_value * q_value;
      end
      $display("bench: flat channel, chain %0d: %.1f%% of the window energy at delay 0", c,
               (energy > 0.0) ? 100.0 * at_zero / energy : 0.0);
      if (energy == 0.0 || at_zero < 0.9 * energy) fail($sformatf("flat channel on chain %0d: tap 0 holds too little energy", c));
    end
    check_counters("after the flat NDP");
  endtask

  // Drop an NDP and refuse one
  task automatic test_drop();
    ksme_ndp_plan plan;
    ndp_record rec;
    longint base;
    int due;
    bring_up(1'b1);
    desc_ready_mode = 1;
    rpt_ready_mode = 1;
    program_entry(0, 1, 1, 2000, random_payload());
    program_entry(1, 2, 1, LONG_WINDOW, random_payload());
    program_entry(2, 3, 1, LONG_WINDOW, random_payload());
    program_entry(3, 4, 1, LONG_WINDOW, random_payload());
    start_schedule();

    // Let entry 0's window run out
    wait_window(2000);
    wait_until(window_closes + 100);
    wait_window(400);
    base = cycle + 300;
    rec = launch(channel_plan(no_skew, 2, 500, 2), base, "NDP after the dropped one", ACCEPT);
    rec = launch(short_plan(40), last_finish_of(rec) + G_MIN + 50, "short NDP", ACCEPT);

    // Refuse an NDP for its LTF stores
    rec = launch(short_plan(40), rec.end_cycle + 800, "NDP inside the LTF release", REFUSE);

    // Program entry 4 due after the refusal
    due = int'((rec.end_cycle + 3000 - schedule.run_earliest) / 64) + 1;
    program_entry(4, 1, due, LONG_WINDOW, random_payload());
    $display("bench: entry 4 due from cycle %0d", schedule.run_earliest + 64 * due + 4);
    wait_until(schedule.run_latest + 64 * due + 4);
    wait_window(200);
    rec = launch(channel_plan(no_skew, 1, 600, 2), cycle + 300, "NDP after the refused one", ACCEPT);
    wait_quiet(12000);
    check_counters("after the dropped and refused NDPs");
  endtask

  // Hold rpt_tready low past four slots
  task automatic test_backpressure();
    ndp_record rec;
    longint base;
    bring_up(1'b1);
    rpt_hold_low = 1'b1;
    program_entry(0, 4, 1, LONG_WINDOW, random_payload());
    program_entry(1, 1, 1, LONG_WINDOW, random_payload());
    program_entry(2, 2, 1, LONG_WINDOW, random_payload());
    program_entry(3, 3, 1, LONG_WINDOW, random_payload());
    program_entry(4, 4, 1, LONG_WINDOW, random_payload());
    program_entry(5, 2, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    rec = launch(channel_plan(no_skew, 4, 400, 2), cycle + 200, "NDP 1", ACCEPT);
    base = last_finish_of(rec) + G_MIN + 50;
    for (int n = 2; n <= 4; n++) begin
      rec = launch(short_plan(40), base, $sformatf("NDP %0d", n), ACCEPT);
      base = rec.end_cycle + G_MIN + 400;
    end

    // Send a fifth NDP, refused or skipped with no window
    rec = launch(short_plan(40), base, "NDP 5", NO_EXPECTATION);
    wait_until(rec.end_cycle + 2000);
    if (rec.decision == ACCEPT) bench_error("the fifth NDP should find every slot held");
    $display("bench: releasing rpt_tready with %0d reports waiting", reports.size());
    rpt_hold_low = 1'b0;
    rpt_ready_mode = 1;
    wait_quiet(8000);

    // Use two freed slots, holding NDP 6's report until NDP 7 has taken the second
    wait_window(2000);
    rpt_hold_low = 1'b1;
    rec = launch(short_plan(40), cycle + 300, "NDP 6", ACCEPT);
    rec = launch(short_plan(40), rec.end_cycle + G_MIN + 400, "NDP 7", ACCEPT);
    wait_until(rec.end_cycle + 400);
    rpt_hold_low = 1'b0;
    wait_quiet(8000);
    check_counters("after the back-pressure");
  endtask

  // Reset the core alone at three points
  task automatic program_two_entries();
    program_entry(0, 4, 1, LONG_WINDOW, random_payload());
    program_entry(1, 3, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
  endtask

  task automatic test_core_reset();
    ndp_record rec;
    int value;
    bring_up(1'b1);
    write_register(ADDR_WIN_START, 100);
    program_two_entries();

    // Reset in mid-NDP and access the core
    rec = launch(channel_plan(no_skew, 4, 400, 2), cycle + 200, "NDP cut in LTF 1", ACCEPT);
    wait_until(rec.start_cycle + POINTS * TONE_SPACING + 400);
    core_reset_begin();
    read_register(ADDR_CHAIN_EN, value);
    write_register(ADDR_CTRL, 1);
    expect_register(ADDR_RING_STATUS, 1, "RING_STATUS in a core reset");
    core_reset_end();
    expect_register(ADDR_WIN_START, 508 & 'hFF, "WIN_START in the first cycle after the core reset");
    wait_cycles(400);
    cancel_tones();
    wait_ready();
    check_counters("after the tones that follow the first core reset");
    program_two_entries();

    // Reset in mid-transform
    rec = launch(channel_plan(no_skew, 4, 400, 2), cycle + 200, "NDP cut in its transform", ACCEPT);
    wait_until(last_finish_of(rec) + 1000);
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    wait_ready();
    program_two_entries();

    // Reset in mid-report
    rpt_ready_mode = 1;
    rec = launch(short_plan(40), cycle + 200, "NDP cut in its report", ACCEPT);
    while (!(report_active && current_beat >= 40) && cycle < rec.end_cycle + 12000) @(posedge clk);
    if (!report_active) fail("the report to cut never started");
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    $display("bench: %0d beats moved after the core reset", cut_beats);
    wait_ready();
    program_two_entries();

    // Send a normal NDP
    rpt_ready_mode = 0;
    rec = launch(channel_plan(no_skew, 4, 400, 2), cycle + 200, "NDP after the resets", ACCEPT);
    wait_quiet(12000);
    check_counters("after the core resets");
  endtask

  // Reset the ring alone during an NDP
  task automatic test_ring_reset();
    ndp_record rec;
    bit [7:0] frame [5];
    bit [7:0] other [5];
    ring_frame_t back;
    bit got;
    int value;
    longint round_trip;
    int entry_base;
    bring_up(1'b1);
    entry_base = ADDR_ENTRY + 16 * 9;
    for (int b = 0; b < 4; b++) write_register(entry_base + 6 + b, 'hA0 + b);
    program_entry(0, 2, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
    rec = launch(channel_plan(no_skew, 2, 500, 2), cycle + 200, "NDP under ring resets", ACCEPT);
    wait_until(rec.start_cycle + 100);

    // Forward a frame and drop one
    ring_forward_check(5);
    ring_build(1'b0, RING_STATION, ADDR_ID, 0, frame);
    ring_build(1'b1, 5, 'h1234, 'h56, other);
    for (int b = 0; b < 5; b++) ring_drive(frame[b]);
    ring_send(other);
    ring_wait_frame(RING_TIMEOUT, got, back);
    if (!got) fail("no frame came back while a second one was dropped");
    else ring_check_return(frame, back, 1'b0, 0, 1'b0, value);
    if (got && value != RING_ID) fail($sformatf("ID reads %h", value));
    ring_wait_frame(40, got, back);
    if (got) fail("a frame that arrived while the station held one was not dropped");

    // Access unlisted addresses
    read_register('h0016, value);
    write_register('h100A, 'h77);

    // Time a write's round trip
    ring_build(1'b1, RING_STATION, entry_base + 6, 'h11, frame);
    ring_send(frame);
    ring_wait_frame(RING_TIMEOUT, got, back);
    if (!got) fail("no frame came back for the timed write");
    round_trip = back.ring_at - (ring_in_frame_at + 4);
    $display("bench: ring round trip %0d ring cycles", round_trip);
    note_write(entry_base + 6, 'h11);

    // Reset in the middle of a frame, which the master goes on sending. The reset passes
    // a synchronizer, so the station may still take the whole frame and make the write;
    // either way no other value may land. Bytes that reach the station before it has seen
    // five idle bytes may be forwarded, so the idle check of ring_out rests until then.
    ring_build(1'b1, RING_STATION, entry_base + 7, 'h22, frame);
    ring_quiet_check = 1'b0;
    for (int b = 0; b < 5; b++) begin
      ring_drive(frame[b]);
      if (b == 1) ring_rst_n = 1'b0;
    end
    ring_drive(8'h00);
    ring_rst_n = 1'b1;
    ring_idle(8);
    ring_wait_frame(60, got, back);
    if (got && back.data[0] == frame[0] && back.data[1] == frame[1] && back.data[2] == frame[2]
        && back.data[4][0]) begin
      fail("a frame cut by the ring reset was served");
    end
    ring_frames.delete();
    ring_quiet_check = 1'b1;
    ring_resend(1'b0, entry_base + 7, 0, -1, "payload byte after a frame cut by the ring reset");
    if (resend_value != 'hA1 && resend_value != 'h22) begin
      fail($sformatf("payload byte after a frame cut by the ring reset reads %h, neither %h nor %h",
                     resend_value, 'hA1, 'h22));
    end
    write_register(entry_base + 7, 'h22);

    // Reset during the core access
    ring_build(1'b1, RING_STATION, entry_base + 8, 'h33, frame);
    for (int b = 0; b < 5; b++) ring_drive(frame[b]);
    ring_drive(8'h00);
    repeat ((round_trip > 7) ? round_trip - 6 : 1) @(posedge ring_clk);
    ring_quiet_check = 1'b0;
    ring_reset_pulse(3);

    // Send a frame before five idle bytes
    ring_build(1'b0, RING_STATION, entry_base + 8, 0, frame);
    ring_send(frame);
    ring_wait_frame(60, got, back);
    if (got && back.data[0] == frame[0] && back.data[1] == frame[1] && back.data[2] == frame[2]
        && back.data[4][0]) begin
      fail("the station took a frame before it had seen five idle bytes");
    end
    ring_frames.delete();
    ring_quiet_check = 1'b1;
    ring_resend(1'b0, entry_base + 8, 0, 'h33, "payload byte written across the ring reset");
    note_write(entry_base + 8, 'h33);
    expect_register(ADDR_ID, RING_ID, "ID after the ring resets");
    for (int b = 0; b < 4; b++) begin
      expect_register(entry_base + 6 + b, (b == 0) ? 'h11 : (b == 1) ? 'h22 : (b == 2) ? 'h33 : 'hA3,
                      $sformatf("payload byte %0d of entry 9", b));
    end
    expect_register(ADDR_CHAIN_EN, 'hF, "CHAIN_EN after the ring resets");
    expect_register(ADDR_CTRL, 1, "CTRL after the ring resets");
    wait_quiet(20000);
    check_counters("after the ring resets");

    // Count the idle bytes after a ring reset. The station leaves reset 18 ring cycles
    // after ring_rst_n rises, so it counts from the 18th byte driven after the rise.
    for (int idle_bytes = RING_ALIGN_IDLE - 1; idle_bytes <= RING_ALIGN_IDLE; idle_bytes++) begin
      ring_reset_pulse(3);
      ring_idle(RING_RESET_CYCLES - 1 + idle_bytes);
      ring_build(1'b0, RING_STATION, ADDR_ID, 0, frame);
      ring_send(frame);
      ring_wait_frame(RING_TIMEOUT, got, back);
      if (!got) begin
        fail($sformatf("no frame came back after %0d idle bytes", idle_bytes));
      end else if (idle_bytes < RING_ALIGN_IDLE) begin
        if (back.ring_at != ring_in_frame_at + 1) begin
          fail($sformatf("the frame after %0d idle bytes left after %0d ring cycles, expected 1",
                         idle_bytes, back.ring_at - ring_in_frame_at));
        end
        for (int b = 0; b < 5; b++) begin
          if (back.data[b] !== frame[b]) begin
            fail($sformatf("the frame after %0d idle bytes came back with byte %0d %h, sent %h",
                           idle_bytes, b, back.data[b], frame[b]));
          end
        end
      end else begin
        ring_check_return(frame, back, 1'b0, 0, 1'b0, value);
        if (value != RING_ID) fail($sformatf("ID reads %h after %0d idle bytes", value, idle_bytes));
      end
      if (got) $display("bench: frame after %0d idle bytes came back with status %h", idle_bytes, back.data[4]);
    end
  endtask

  // Send tones during the twiddle fill
  task automatic test_fill();
    ndp_record rec;
    int value;

    // Start the NDP once the ring reports the core out of reset
    repeat (64) @(posedge clk);
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    ring_idle(40);
    expect_register(ADDR_ID, RING_ID, "ID");
    core_reset_end();
    value = 1;
    for (int poll = 0; poll < 50 && value != 0; poll++) read_register(ADDR_RING_STATUS, value);
    if (value != 0) fail("RING_STATUS still shows the core in reset");
    rec = launch(short_plan(100), cycle + 8, "NDP during the fill", SKIP);
    read_register(ADDR_STATUS, value);
    $display("bench: STATUS %h at cycle %0d, NDP started at %0d", value, cycle, rec.start_cycle);
    if (value[0]) $display("bench: the partitions were already ready when the STATUS read landed");
    wait_ready();
    wait_until(rec.end_cycle + 100);
    check_counters("after the NDP during the fill");
    program_entry(0, 3, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
    rec = launch(channel_plan(no_skew, 3, 450, 2), cycle + 200, "NDP after the fill", ACCEPT);
    wait_quiet(12000);
    check_counters("after the fill");

    // Send an NDP one cycle before the partitions are ready after a core reset
    reopen_after_core_reset();
    rec = launch(short_plan(40), core_release_at + CORE_READY_CYCLES - 1, "NDP a cycle before ready", REFUSE);
    wait_until(rec.start_cycle + 300);
    check_counters("after the NDP a cycle before ready");

    // Send one in the first cycle they are ready
    reopen_after_core_reset();
    rec = launch(channel_plan(no_skew, 3, 450, 2), core_release_at + CORE_READY_CYCLES,
                 "NDP as the partitions become ready", ACCEPT);
    wait_quiet(12000);
    check_counters("after the NDP as the partitions become ready");
  endtask

  // Reset the core and open entry 0's window again, which keeps its fields across the reset
  task automatic reopen_after_core_reset();
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    write_register(ADDR_ENTRY, (2 << 4) | 1);
    start_schedule();
    wait_window(600);
  endtask

  // Send NDPs at G_MIN and G_MIN - 1
  task automatic test_gap();
    ndp_record rec;
    longint finish;
    bring_up(1'b1);
    program_entry(0, 4, 1, LONG_WINDOW, random_payload());
    program_entry(1, 3, 1, LONG_WINDOW, random_payload());
    program_entry(2, 2, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
    rec = launch(channel_plan(no_skew, 4, 400, 2), cycle + 200, "NDP A", ACCEPT);
    rec = launch(channel_plan(no_skew, 3, 400, 2), last_finish_of(rec) + G_MIN, "NDP B at G_MIN", ACCEPT);
    finish = last_finish_of(rec);
    rec = launch(short_plan(40), finish + G_MIN - 1, "NDP C at G_MIN - 1", REFUSE);
    wait_quiet(12000);
    check_counters("after the gap NDPs");
  endtask

  // Give every entry byte its own value. The odd steps keep any two entries, and any two
  // bytes of one entry, apart. The enable bit stays 0, since the schedule starts later in
  // the run.
  function automatic int entry_pattern(int entry, int field);
    int value;
    value = (entry * 29 + field * 67 + 11) & 'hFF;
    return (field == 0) ? (value & 'hFE) : value;
  endfunction

  function automatic int entry_readable(int field);
    if (field == 0) return 'h31;
    if (field == 3) return 'h03;
    return 'hFF;
  endfunction

  // Write and read back every schedule byte and the writable control bits
  task automatic check_registers();
    $display("bench: writing all %0d schedule entries", ENTRIES);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int field = 0; field <= 9; field++) begin
        write_register(ADDR_ENTRY + 16 * entry + field, entry_pattern(entry, field));
      end
    end

    $display("bench: reading all %0d schedule entries back", ENTRIES);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int field = 0; field <= 9; field++) begin
        expect_register(ADDR_ENTRY + 16 * entry + field, entry_pattern(entry, field) & entry_readable(field),
                        $sformatf("ENTRY[%0d] byte %0d", entry, field));
      end
    end

    // Set every bit of the control registers except CTRL.run
    write_register(ADDR_CTRL, 'hFE);
    write_register(ADDR_CHAIN_EN, 'hA5);
    write_register(ADDR_WIN_START, 'h3C);
    write_register(ADDR_WIN_START + 1, 'hFF);
    write_register(ADDR_SIGN_UPDATE, 'hFF);
    write_wide(ADDR_FRAME, 'hFE5AA5, 3);
    expect_register(ADDR_CTRL, 'h00, "CTRL");
    expect_register(ADDR_CHAIN_EN, 'h05, "CHAIN_EN");
    expect_register(ADDR_WIN_START, 'h3C, "WIN_START low byte");
    expect_register(ADDR_WIN_START + 1, 'h01, "WIN_START high byte");
    expect_register(ADDR_SIGN_UPDATE, 'h01, "SIGN_UPDATE");
    expect_register(ADDR_FRAME, 'hA5, "FRAME byte 0");
    expect_register(ADDR_FRAME + 1, 'h5A, "FRAME byte 1");
    expect_register(ADDR_FRAME + 2, 'h02, "FRAME byte 2");

    // Restore the reset values
    write_register(ADDR_SIGN_UPDATE, 0);
    write_register(ADDR_CHAIN_EN, 'hF);
    write_wide(ADDR_WIN_START, 508, 2);
    $display("bench: register test done after %0d ring accesses", ring_accesses);
  endtask

  // Entry 1 falls due a few cycles before the window of entry 59 runs out, after entry 3
  // has waited through that window. The encoder sees the pending bits two cycles late, so
  // an issue in those cycles would present entry 3 first. Index 59 puts the close between
  // the two edges of that case. With 57 entry 1 is not yet due as the window closes, and
  // with 60 a stale pick would no longer show.
  localparam int ORDER_LOW = 1;
  localparam int ORDER_HIGH = 3;
  localparam int ORDER_FIRST = 59;

  task automatic check_issue_order();
    int first_offer;
    longint first_close;
    $display("bench: issue order as the window of entry %0d runs out", ORDER_FIRST);
    program_entry(ORDER_HIGH, 1, 3, 80, random_payload());
    program_entry(ORDER_LOW, 1, 4, 80, random_payload());
    program_entry(ORDER_FIRST, 1, 1, 128, random_payload());
    start_schedule();
    wait_window(1000);
    if (window_entry != ORDER_FIRST) bench_error($sformatf("entry %0d opened the first window", window_entry));
    first_offer = offered_entries.size();
    first_close = window_closes;
    wait_until(first_close + 300);
    if (offered_entries.size() != first_offer + 2) begin
      fail($sformatf("%0d entries were offered after the window of entry %0d, expected 2",
                     offered_entries.size() - first_offer, ORDER_FIRST));
    end else if (offered_entries[first_offer] != ORDER_LOW) begin
      fail($sformatf("entry %0d was offered before entry %0d after the window of entry %0d",
                     offered_entries[first_offer], ORDER_LOW, ORDER_FIRST));
    end else begin
      $display("bench: entry %0d was offered before entry %0d", ORDER_LOW, ORDER_HIGH);
    end

    // Stop the timer and clear the three enables
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_ENTRY + 16 * ORDER_LOW, 0);
    write_register(ADDR_ENTRY + 16 * ORDER_HIGH, 0);
    write_register(ADDR_ENTRY + 16 * ORDER_FIRST, 0);
  endtask

  // Change CHAIN_EN and WIN_START between two NDPs
  task automatic test_config();
    ksme_ndp_plan plan;
    ndp_record rec;
    longint finish;
    bring_up(1'b1);
    check_registers();
    check_issue_order();
    write_wide(ADDR_FRAME, 63, 3);
    program_entry(2, 4, 8, 16000, random_payload());
    start_schedule();
    rec = launch(channel_plan(no_skew, 4, 400, 2), schedule.run_latest + 1000, "NDP A", ACCEPT);
    finish = last_finish_of(rec);
    wait_until(finish + 1);
    write_register(ADDR_CHAIN_EN, 'hB);
    write_register(ADDR_WIN_START, 37);
    write_register(ADDR_WIN_START + 1, 0);
    if (cycle > finish + G_MIN - 100) bench_error("the configuration writes took too long");
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_channel(plan, c, 4, (c == 2) ? 900 : 300, 2);
    rec = launch(plan, finish + G_MIN, "NDP B", ACCEPT);
    wait_quiet(12000);
    expect_register(ADDR_WIN_START, 37, "WIN_START");
    check_counters("after the configuration change");
  endtask

  `include "ksme_tb_tests_reception.svh"
  `include "ksme_tb_tests_slots.svh"

  task automatic run_test();
    case (test_name)
      "workload": begin watchdog_cycles = 90000; test_workload(); end
      "scale": begin watchdog_cycles = 70000; test_scale(); end
      "peaks": begin watchdog_cycles = 90000; test_peaks(); end
      "stop": begin watchdog_cycles = 90000; test_stop(); end
      "flat": begin watchdog_cycles = 90000; test_flat(); end
      "drop": begin watchdog_cycles = 80000; test_drop(); end
      "backpressure": begin watchdog_cycles = 70000; test_backpressure(); end
      "core_reset": begin watchdog_cycles = 110000; test_core_reset(); end
      "ring_reset": begin watchdog_cycles = 50000; test_ring_reset(); end
      "fill": begin watchdog_cycles = 70000; test_fill(); end
      "gap": begin watchdog_cycles = 70000; test_gap(); end
      "config": begin watchdog_cycles = 200000; test_config(); end
      "paced": begin watchdog_cycles = 90000; test_paced(); end
      "truncated": begin watchdog_cycles = 100000; test_truncated(); end
      "late_start": begin watchdog_cycles = 60000; test_late_start(); end
      "held_last": begin watchdog_cycles = 120000; test_held_last(); end
      "window_edge": begin watchdog_cycles = 30000; test_window_edge(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
