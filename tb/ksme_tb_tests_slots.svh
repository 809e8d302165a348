// Bench runs on slots, held last beats and window edges

  localparam int SHORT_WINDOW = 16;
  localparam int AFTER_SHORT_NDP_WINDOW = 256;
  localparam int EDGE_WINDOW = 64;

  // Compare STATUS[7:4] with the slots that the model holds
  task automatic expect_slots(string when);
    int value;
    read_register(ADDR_STATUS, value);
    if (value[7:4] !== slots.mask()) begin
      fail($sformatf("STATUS[7:4] reads %b %s, expected %b", value[7:4], when, slots.mask()));
    end else begin
      $display("bench: STATUS[7:4] %b %s", value[7:4], when);
    end
  endtask

  // Wait until count reports have completed since the bench started
  task automatic wait_reports(int count, longint limit);
    longint give_up;
    give_up = cycle + limit;
    while (reports_seen < count && cycle < give_up) @(posedge clk);
    if (reports_seen < count) fail($sformatf("report %0d did not complete within %0d cycles", count - 1, limit));
  endtask

  // Reset the core between parts, so that each part starts with every slot free
  task automatic restart_core();
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    wait_ready();
  endtask

  // Hold the last beat of a measured report A one cycle while a header-only report B waits
  // behind it, so that the packer offers B's header to the skid register in that cycle.
  // A's slot must be freed as A's last beat moves. B's window runs out after A's NDP ends,
  // and the MAC takes no beat until then.
  task automatic held_last_pairs();
    ndp_record rec;
    int target;
    $display("bench: measured reports followed by header-only ones, each last beat held a cycle");
    for (int p = 0; p < 3; p++) begin
      program_entry(2 * p, 1, 1, LONG_WINDOW, random_payload());
      program_entry(2 * p + 1, 1, 1, AFTER_SHORT_NDP_WINDOW, random_payload());
    end
    last_hold_cycles = 1;
    start_schedule();
    for (int p = 0; p < 3; p++) begin
      wait_window(2000);
      if (window_entry != 2 * p) bench_error($sformatf("entry %0d opened the window of pair %0d", window_entry, p));
      rpt_hold_low = 1'b1;
      target = no_ndp_count + 1;
      rec = launch(short_plan(40), cycle + 100, $sformatf("NDP of pair %0d", p), ACCEPT);
      while (no_ndp_count < target && cycle < rec.end_cycle + 2000) @(posedge clk);
      rpt_hold_low = 1'b0;
      wait_reports(reports_seen + 2, 4000);
      expect_slots($sformatf("after pair %0d", p));
      if (cycle < ltf_free_from) wait_until(ltf_free_from);
    end
    last_hold_cycles = 0;
    wait_quiet(4000);
    check_counters("after the held pairs");
  endtask

  // Hold last beats while measured reports wait behind them. A waiting report's slot must
  // stay held until its own last beat moves, so that a later NDP cannot write over its
  // taps while it is read. The MAC stops after such a report's header until that NDP's
  // taps are written.
  task automatic held_last_overwrite();
    ndp_record rec;
    ndp_record full;
    int stalled;
    $display("bench: measured reports behind held last beats, each stalled after its header");
    program_entry(0, 1, 1, LONG_WINDOW, random_payload());
    program_entry(1, 1, 1, LONG_WINDOW, random_payload());
    program_entry(2, 1, 1, LONG_WINDOW, random_payload());
    program_entry(3, 1, 1, SHORT_WINDOW, random_payload());
    program_entry(4, 1, 1, LONG_WINDOW, random_payload());
    rpt_hold_low = 1'b1;
    start_schedule();
    wait_window(2000);

    // Release A once B is ready, and hold A's last beat one cycle
    rec = launch(short_plan(40), cycle + 100, "NDP A", ACCEPT);
    rec = launch(short_plan(40), rec.end_cycle + G_MIN + 400, "NDP B", ACCEPT);
    wait_until(rec.end_cycle + 3000);
    stalled = reports_seen + 1;
    last_hold_cycles = 1;
    stall_report = stalled;
    rpt_hold_low = 1'b0;
    wait_reports(stalled, 2000);

    // Send an NDP with taps on every chain while B waits after its header
    wait_window(2000);
    full = launch(channel_plan(no_skew, 1, 450, 2), cycle + 200, "NDP F", ACCEPT);
    wait_until(full.start_cycle + 200);
    expect_slots("while F is received");

    // Release B. The window of entry 3 ran out during F, so a header-only report H waits
    // between B and F. Hold each last beat two cycles, so that F's header is offered
    // while H's waits.
    wait_until(last_tone_of(full) + 4000);
    last_hold_cycles = 2;
    stall_report = stalled + 2;
    wait_reports(stalled + 2, 2000);

    // Send an NDP with no taps while F waits after its header, then release F
    rec = launch(short_plan(40), cycle + 200, "NDP C", ACCEPT);
    wait_until(rec.start_cycle + 100);
    expect_slots("while C is received");
    wait_until(rec.end_cycle + 3000);
    stall_report = -1;
    last_hold_cycles = 0;
    wait_quiet(4000);
    expect_slots("after the stalled reports");
    check_counters("after the stalled reports");
  endtask

  // Move a report's last beat in the cycle of an NDP's first tone, and another a cycle
  // after the next NDP's first tone. The first NDP takes the slot that its beat frees.
  task automatic last_beat_meets_start();
    ndp_record first;
    ndp_record second;
    ndp_record third;
    int seen;
    $display("bench: last beats that move as NDPs start");
    program_entry(0, 1, 1, LONG_WINDOW, random_payload());
    program_entry(1, 1, 1, LONG_WINDOW, random_payload());
    program_entry(2, 1, 1, LONG_WINDOW, random_payload());
    start_schedule();
    wait_window(2000);
    seen = reports_seen;

    first = launch(short_plan(40), cycle + 100, "NDP 1", ACCEPT);
    second = launch(short_plan(40), first.end_cycle + G_MIN + 1300, "NDP 2 as NDP 1's last beat moves", ACCEPT);
    last_release_at = second.start_cycle;
    wait_until(second.start_cycle + 20);
    if (last_moved_at != second.start_cycle || reports_seen != seen + 1) begin
      bench_error($sformatf("NDP 1's last beat moved in cycle %0d, planned %0d", last_moved_at, second.start_cycle));
    end
    expect_slots("after NDP 2's start");

    third = launch(short_plan(40), ltf_free_from + 1000, "NDP 3 a cycle before NDP 2's last beat moves", ACCEPT);
    last_release_at = third.start_cycle + 1;
    wait_until(third.start_cycle + 20);
    if (last_moved_at != third.start_cycle + 1 || reports_seen != seen + 2) begin
      bench_error($sformatf("NDP 2's last beat moved in cycle %0d, planned %0d", last_moved_at, third.start_cycle + 1));
    end
    expect_slots("after NDP 3's start");
    wait_quiet(4000);
    check_counters("after the last beats at NDP starts");
  endtask

  task automatic test_held_last();
    bring_up(1'b1);
    held_last_pairs();
    restart_core();
    held_last_overwrite();
    restart_core();
    last_beat_meets_start();
  endtask

  // Wait for a descriptor on desc_ that the MAC has not taken
  task automatic wait_offer(int limit);
    longint give_up;
    give_up = cycle + limit;
    while (desc_valid !== 1'b1 && cycle < give_up) @(posedge clk);
    if (desc_valid !== 1'b1) fail("no descriptor was offered");
  endtask

  // Enable an entry of one responder again after a core reset
  task automatic enable_entry(int entry);
    write_register(ADDR_ENTRY + 16 * entry, 1);
  endtask

  // First tones at the edges of a window, and an NDP that ends as a window runs out. The
  // core is reset between the parts, and the MAC takes each descriptor in a planned cycle.
  task automatic test_window_edge();
    ndp_record rec;
    longint taken;
    bring_up(1'b1);
    program_entry(0, 1, 1, EDGE_WINDOW, random_payload());
    program_entry(1, 1, 1, EDGE_WINDOW, random_payload());
    program_entry(2, 1, 1, LONG_WINDOW, random_payload());
    program_entry(3, 1, 1, SHORT_WINDOW, random_payload());
    desc_ready_mode = 3;
    start_schedule();

    // Take the descriptor in the cycle of the first tone. The NDP finds no window, which
    // then runs out.
    wait_offer(2000);
    taken = cycle + 100;
    desc_ready_at = taken;
    rec = launch(short_plan(40), taken, "NDP at the transfer", SKIP);
    wait_quiet(2000);
    check_counters("after the NDP at the transfer");

    // Send the first tone in the window's last cycle, which claims the window
    restart_core();
    enable_entry(1);
    start_schedule();
    wait_offer(2000);
    taken = cycle + 100;
    desc_ready_at = taken;
    rec = launch(short_plan(40), taken + EDGE_WINDOW, "NDP in the window's last cycle", ACCEPT);
    wait_quiet(4000);
    check_counters("after the NDP in the window's last cycle");

    // End an NDP in the cycle in which the next window runs out. Its report comes first.
    restart_core();
    enable_entry(2);
    enable_entry(3);
    desc_ready_mode = 0;
    start_schedule();
    wait_window(2000);
    desc_ready_mode = 3;
    rec = launch(short_plan(40), cycle + 100, "NDP that ends as a window runs out", ACCEPT);
    desc_ready_at = rec.end_cycle - SHORT_WINDOW;
    wait_quiet(4000);
    check_counters("after the NDP that ends as a window runs out");
  endtask
