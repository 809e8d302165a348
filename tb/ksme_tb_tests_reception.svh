// NDP reception runs

  localparam int PACED_STEP_X16 = 135;
  localparam int PACED_PAUSE = 1080;
  localparam int PACED_WINDOW = 60000;
  localparam int TRUNCATED_TONES = 1000;
  localparam int LOST_TONES = 3;

  // Tone k of each LTF comes k x step / 16 cycles after the LTF's first tone, and each
  // LTF's first tone pause cycles after the previous LTF's last
  function automatic ksme_ndp_plan paced_plan(int step_x16, int pause, int skew [CHAINS]);
    ksme_ndp_plan plan;
    plan = new();
    for (int c = 0; c < CHAINS; c++) begin
      longint first;
      longint at;
      first = skew[c];
      for (int n = 0; n < LTFS; n++) begin
        for (int k = 0; k < POINTS; k++) begin
          at = first + longint'(k) * step_x16 / 16;
          plan.add_tone(c, n, k, at);
        end
        first = at + pause;
      end
      tone_maker::fill_channel(plan, c, 4, 400, 2);
    end
    return plan;
  endfunction

  // Delay a chain's tones from the given position on
  function automatic void delay_from(ksme_ndp_plan plan, int chain, int position, int delay);
    for (int t = position; t < plan.offset[chain].size(); t++) plan.offset[chain][t] += delay;
  endfunction

  task automatic check_latencies(int expected_samples);
    $display("bench: worst latency %0d cycles over %0d NDPs", worst_latency, latency_samples);
    if (latency_samples != expected_samples) begin
      fail($sformatf("%0d latencies measured, expected %0d", latency_samples, expected_samples));
    end
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency %0d above %0d", worst_latency, LATENCY_LIMIT));
  endtask

  // Send NDPs at the receiver's pace and at five cycles a tone
  task automatic test_paced();
    ndp_record rec;
    int skew [CHAINS] = '{0, 3, 1, 2};
    bring_up(1'b1);
    program_entry(0, 4, 1, PACED_WINDOW, random_payload());
    program_entry(1, 4, 1, PACED_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    // Stream each LTF at 160 MHz samples with a guard interval of 0.8 us before the next
    rec = launch(paced_plan(PACED_STEP_X16, PACED_PAUSE, skew), cycle + 200, "NDP at the receiver's pace", ACCEPT);
    $display("bench: paced NDP lasts %0d cycles", last_tone_of(rec) - rec.start_cycle);
    if (rec.plan.missing != 4'b0000) bench_error("the paced NDP should have no chain missing");

    // Send one tone every five cycles
    rec = launch(paced_plan(80, 5, no_skew), last_finish_of(rec) + G_MIN + 100, "NDP at five cycles a tone", ACCEPT);
    $display("bench: NDP at five cycles a tone lasts %0d cycles", last_tone_of(rec) - rec.start_cycle);
    if (rec.plan.missing != 4'b0000) bench_error("the NDP at five cycles a tone should have no chain missing");
    wait_quiet(12000);
    check_latencies(2);
    check_counters("after the paced NDPs");
  endtask

  // Let each chain's tones come one cycle inside or at a time-out: 255 or 256 cycles from
  // the start to the first tone and between two tones of an LTF, 12,287 or 12,288 from
  // an LTF's last tone to the next, and a finish 255 or 256 cycles after the first. Chains
  // 1 and 3 also send a stray (LTF 0, tone 1,023) in the start cycle, which is ignored.
  function automatic ksme_ndp_plan edge_plan(bit long_gaps);
    ksme_ndp_plan plan;
    plan = new();
    if (!long_gaps) begin
      plan.add_full(0, 0, TONE_SPACING);
      delay_from(plan, 0, POINTS + 512, TONE_TIMEOUT - 1 - TONE_SPACING);
      plan.add_tone(1, 0, POINTS - 1, 0);
      plan.add_full(1, TONE_TIMEOUT - 1, TONE_SPACING);
      plan.add_full(2, 0, TONE_SPACING);
      delay_from(plan, 2, 2 * POINTS + 300, TONE_TIMEOUT - TONE_SPACING);
      plan.add_tone(3, 0, POINTS - 1, 0);
      plan.add_full(3, TONE_TIMEOUT, TONE_SPACING);
    end else begin
      plan.add_full(0, 0, TONE_SPACING);
      delay_from(plan, 0, POINTS, LTF_TIMEOUT - 1 - TONE_SPACING);
      delay_from(plan, 0, 2 * POINTS + 100, TONE_TIMEOUT - 1 - TONE_SPACING);
      plan.add_full(1, 0, TONE_SPACING);
      delay_from(plan, 1, POINTS, LTF_TIMEOUT - TONE_SPACING);
      plan.add_full(2, TONE_TIMEOUT - 4, TONE_SPACING);
      delay_from(plan, 2, POINTS + 700, TONE_TIMEOUT - 1 - TONE_SPACING);
      delay_from(plan, 2, 3 * POINTS, LTF_TIMEOUT - 1 - TONE_SPACING);
      delay_from(plan, 2, 3 * POINTS + 500, TONE_SPACING);
      plan.add_full(3, TONE_TIMEOUT - 1, TONE_SPACING);
      delay_from(plan, 3, 900, TONE_TIMEOUT - 1 - TONE_SPACING);
      delay_from(plan, 3, 2 * POINTS, LTF_TIMEOUT - 1 - TONE_SPACING);
    end
    for (int c = 0; c < CHAINS; c++) tone_maker::fill_channel(plan, c, 3, 400, 2);
    return plan;
  endfunction

  // Stop every chain after its 1,000th tone, then send an NDP G_MIN + 200 cycles later
  task automatic test_truncated();
    ksme_ndp_plan plan;
    ndp_record rec;
    longint last;
    bring_up(1'b1);
    for (int e = 0; e < 5; e++) program_entry(e, 2, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);

    // Let a truncated NDP end on its own
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) begin
      plan.cut(c, TRUNCATED_TONES);
      tone_maker::fill_channel(plan, c, 2, 400, 2);
    end
    rec = launch(plan, cycle + 200, "truncated NDP", ACCEPT);
    if (rec.plan.missing != 4'b1111) bench_error("every chain of the truncated NDP should be missing");
    wait_quiet(16000);

    // Follow a second one closely with a whole NDP, which finds its LTF stores busy
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) begin
      plan.cut(c, TRUNCATED_TONES);
      tone_maker::fill_channel(plan, c, 2, 300, 2);
    end
    rec = launch(plan, (cycle + 200 > rec.end_cycle + G_MIN + 400) ? cycle + 200 : rec.end_cycle + G_MIN + 400,
                 "second truncated NDP", ACCEPT);
    last = last_tone_of(rec);
    rec = launch(channel_plan(no_skew, 2, 400, 2), last + G_MIN + 200, "NDP after the truncated one", REFUSE);
    if (rec.plan.missing != 4'b0000) bench_error("the NDP after the truncated one should have no chain missing");

    // Send tones at the edges of the time-outs
    rec = launch(edge_plan(1'b0), rec.end_cycle + 200, "NDP at the edges of the tone time-outs", ACCEPT);
    if (rec.plan.missing != 4'b1100) bench_error("chains 2 and 3 should be missing at the tone time-outs");
    rec = launch(edge_plan(1'b1), last_tone_of(rec) + G_MIN + 400, "NDP at the edges of the LTF and finish time-outs",
                 ACCEPT);
    if (rec.plan.missing != 4'b0110) bench_error("chains 1 and 2 should be missing at the LTF and finish time-outs");
    wait_quiet(8000);
    check_latencies(4);
    check_counters("after the truncated NDPs");
  endtask

  // Lose the first tones of NDPs, after a core reset and inside an open window
  task automatic test_late_start();
    ksme_ndp_plan plan;
    ndp_record rec;
    int offered;
    int seen;
    int entry;
    longint opened;
    int value;
    bring_up(1'b1);

    // Reset the core in LTF 0 and let the NDP's other tones come
    rec = launch(short_plan(POINTS), cycle + 200, "NDP cut in LTF 0", SKIP);
    wait_until(rec.start_cycle + 300 * TONE_SPACING);
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_until(rec.end_cycle + 100);
    check_counters("after the LTF 0 tones that follow the core reset");
    read_register(ADDR_STATUS, value);
    if (value[1]) fail("an NDP is receiving after the LTF 0 tones that follow the core reset");
    wait_ready();

    // Open one of two windows due every 1,024 cycles
    write_wide(ADDR_FRAME, 15, 3);
    program_entry(0, 1, 1, 24000, random_payload());
    program_entry(1, 1, 1, 24000, random_payload());
    start_schedule();
    wait_window(2000);
    offered = offered_entries.size();
    seen = reports_seen;
    entry = window_entry;
    opened = window_opened;

    // Send an NDP whose first three tones are lost on every chain
    plan = full_plan(no_skew);
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < LOST_TONES; t++) begin
        plan.ltf[c].delete(0);
        plan.index[c].delete(0);
        plan.offset[c].delete(0);
      end
      tone_maker::fill_channel(plan, c, 1, 400, 2);
    end
    rec = launch(plan, cycle + 200, "NDP without its first three tones", NO_EXPECTATION);
    wait_until(rec.end_cycle + 100);
    if (!window_open || window_entry != entry || window_opened != opened || offered_entries.size() != offered
        || reports_seen != seen) begin
      fail($sformatf("the NDP without its first tones used descriptors: %0d offered, %0d reports, window of entry %0d",
                     offered_entries.size() - offered, reports_seen - seen, window_entry));
    end else begin
      $display("bench: the window of entry %0d is still open after the NDP without its first tones", entry);
    end

    // Claim the same window with the next NDP
    rec = launch(short_plan(40), cycle + 200, "NDP after the one without its first tones", ACCEPT);
    wait_quiet(8000);
    check_counters("after the late start");
  endtask
