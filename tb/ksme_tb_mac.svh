// Registers, windows and the MAC sinks

  localparam int EDGE_MARGIN = 16;
  localparam int ORDER_MARGIN = 64;
  localparam int CORE_READY_CYCLES = 792;

  // Copies of clk-domain registers
  ksme_schedule_model schedule;
  int reg_chain_en;
  int reg_win_start;
  bit reg_sign_update;
  longint sign_update_changed;
  longint config_changed;
  bit [1:0] sign_table [POINTS];
  bit core_in_reset;
  longint core_reset_at;
  longint core_release_at;

  // Expected counters
  int skip_count;
  int no_ndp_count;
  int missing_count;
  int report_count;

  // Descriptor window
  bit window_open;
  longint window_opened;
  longint window_closes;
  longint window_closed_at;
  int window_entry;
  bit [63:0] window_descriptor;
  int outstanding;
  longint room_since;
  ksme_slot_model slots;
  bit descriptor_missed;
  int offered_entries [$];

  // Expected reports, in end order
  class expected_report;
    int status;
    int entry;
    int responders_minus_one;
    bit [63:0] descriptor_word;
    longint end_cycle;
    bit [3:0] missing;
    ksme_ndp_model model;
    string label;
    longint last_tone;
    bit measure;
    int slot;
  endclass

  expected_report reports [$];
  expected_report current;
  logic [127:0] last_beats [$];
  bit [127:0] current_beats [$];
  int current_beat;
  int current_errors;
  bit report_active;
  int reports_seen;
  int reports_since_reset;
  longint beat_valid_since;
  longint header_rise;
  longint worst_latency;
  int latency_samples;

  // Sink policies. Mode 3 of desc_ready takes a descriptor only in cycle desc_ready_at.
  // A last beat waits last_hold_cycles in the output register, or until cycle
  // last_release_at, before the MAC takes it, and the MAC stops after the header of the
  // report numbered stall_report.
  int desc_ready_mode;
  longint desc_ready_at;
  int rpt_ready_mode;
  bit rpt_hold_low;
  int last_hold_cycles;
  longint last_release_at;
  int stall_report;
  int last_waited;
  longint last_moved_at;
  bit desc_ready_now;
  bit rpt_ready_now;

  // Previous cycle at the ports
  logic prev_desc_valid;
  logic [63:0] prev_desc_data;
  bit prev_desc_ready;
  logic prev_rpt_valid;
  logic [127:0] prev_rpt_data;
  logic prev_rpt_last;
  bit prev_rpt_ready;
  longint cut_until;
  int cut_beats;

  task automatic mac_init();
    schedule = new();
    slots = new();
    reset_register_copies();
    desc_ready_mode = 0;
    desc_ready_at = -1;
    rpt_ready_mode = 0;
    rpt_hold_low = 1'b0;
    last_hold_cycles = 0;
    last_release_at = -1;
    stall_report = -1;
    last_waited = 0;
    last_moved_at = -1;
    desc_ready_now = 1'b0;
    rpt_ready_now = 1'b0;
    prev_desc_valid = 1'b0;
    prev_desc_data = '0;
    prev_desc_ready = 1'b0;
    prev_rpt_valid = 1'b0;
    prev_rpt_data = '0;
    prev_rpt_last = 1'b0;
    prev_rpt_ready = 1'b0;
    cut_until = -1;
    cut_beats = 0;
    reports_seen = 0;
    worst_latency = 0;
    latency_samples = 0;
    core_in_reset = 1'b1;
    core_reset_at = 0;
    core_release_at = 0;
  endtask

  // Return the copies to reset values
  task automatic reset_register_copies();
    schedule.reset();
    reg_chain_en = 'hF;
    reg_win_start = 508;
    reg_sign_update = 1'b0;
    sign_update_changed = -1000000;
    config_changed = -1000000;
    for (int k = 0; k < POINTS; k++) sign_table[k] = 2'b01;
    skip_count = 0;
    no_ndp_count = 0;
    missing_count = 0;
    report_count = 0;
    window_open = 1'b0;
    window_opened = 0;
    window_closes = 0;
    window_closed_at = -1000000;
    window_entry = 0;
    window_descriptor = '0;
    outstanding = 0;
    room_since = -1000000;
    slots.reset();
    descriptor_missed = 1'b0;
    offered_entries.delete();
    reports.delete();
    current = null;
    current_beats.delete();
    current_beat = 0;
    current_errors = 0;
    report_active = 1'b0;
    reports_since_reset = 0;
    beat_valid_since = -1;
    header_rise = -1;
  endtask

  // Access registers

  function automatic bit register_listed(int address);
    if (address == ADDR_ID || address == ADDR_RING_STATUS) return 1'b1;
    if (address >= ADDR_CTRL && address <= ADDR_STATUS) return 1'b1;
    if (address >= ADDR_FRAME && address <= ADDR_FRAME + 2) return 1'b1;
    if (address >= ADDR_SKIP_COUNT && address <= ADDR_REPORT_COUNT + 1) return 1'b1;
    if (address >= ADDR_SIGN && address < ADDR_SIGN + 256) return 1'b1;
    if (address >= ADDR_ENTRY && address < ADDR_ENTRY + 16 * ENTRIES && (address & 15) <= 9) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit register_in_core(int address);
    return address != ADDR_ID && address != ADDR_RING_STATUS;
  endfunction

  task automatic write_register(int address, int value);
    write_register_expect(address, value, !register_listed(address)
                          || (register_in_core(address) && core_in_reset)
                          || (address >= ADDR_SIGN && address < ADDR_SIGN + 256 && !reg_sign_update));
  endtask

  task automatic write_register_expect(int address, int value, bit expect_error);
    int unused;
    ring_access(1'b1, address, value, expect_error, unused);
  endtask

  task automatic read_register(input int address, output int value);
    ring_access(1'b0, address, 0, !register_listed(address)
                || (register_in_core(address) && core_in_reset), value);
  endtask

  task automatic expect_register(int address, int expected, string what);
    int value;
    read_register(address, value);
    if (value !== (expected & 'hFF)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected & 'hFF));
    end
  endtask

  task automatic expect_counter(int address, int expected, string what);
    int low;
    int high;
    read_register(address, low);
    read_register(address + 1, high);
    if (((high << 8) | low) !== (expected & 'hFFFF)) begin
      fail($sformatf("%s is %0d, expected %0d", what, (high << 8) | low, expected & 'hFFFF));
    end else begin
      $display("bench: %s %0d", what, expected);
    end
  endtask

  task automatic check_counters(string when);
    $display("bench: counters %s", when);
    expect_counter(ADDR_SKIP_COUNT, skip_count, "SKIP_COUNT");
    expect_counter(ADDR_NO_NDP_COUNT, no_ndp_count, "NO_NDP_COUNT");
    expect_counter(ADDR_MISSING_COUNT, missing_count, "MISSING_COUNT");
    expect_counter(ADDR_REPORT_COUNT, report_count, "REPORT_COUNT");
  endtask

  // Apply a write to the copies
  task automatic note_write(int address, int value);
    if (address == ADDR_CTRL) begin
      if (value[0] && !schedule.running) begin
        schedule.running = 1'b1;
        schedule.run_earliest = ring_access_start;
        schedule.run_latest = ring_access_end;
      end else if (!value[0]) begin
        schedule.running = 1'b0;
      end
    end else if (address == ADDR_CHAIN_EN) begin
      reg_chain_en = value & 'hF;
      config_changed = ring_access_end;
    end else if (address == ADDR_WIN_START) begin
      reg_win_start = (reg_win_start & 'h100) | value;
      config_changed = ring_access_end;
    end else if (address == ADDR_WIN_START + 1) begin
      reg_win_start = (reg_win_start & 'hFF) | ((value & 1) << 8);
      config_changed = ring_access_end;
    end else if (address == ADDR_SIGN_UPDATE) begin
      reg_sign_update = value[0];
      sign_update_changed = ring_access_end;
    end else if (address >= ADDR_FRAME && address <= ADDR_FRAME + 2) begin
      int byte_index;
      byte_index = address - ADDR_FRAME;
      schedule.frame = (schedule.frame & ~('hFF << (8 * byte_index))) | (value << (8 * byte_index));
      schedule.frame = schedule.frame & 'h3FFFF;
    end else if (address >= ADDR_SIGN && address < ADDR_SIGN + 256) begin
      for (int k = 0; k < 4; k++) sign_table[4 * (address - ADDR_SIGN) + k] = 2'(value >> (2 * k));
    end else if (address >= ADDR_ENTRY && address < ADDR_ENTRY + 16 * ENTRIES) begin
      int entry;
      int field;
      entry = (address - ADDR_ENTRY) >> 4;
      field = address & 15;
      if (field == 0) begin
        schedule.enable[entry] = value[0];
        schedule.responders_minus_one[entry] = (value >> 4) & 3;
      end else if (field <= 3) begin
        schedule.due_time[entry] = (schedule.due_time[entry] & ~('hFF << (8 * (field - 1))))
                                 | (value << (8 * (field - 1)));
        schedule.due_time[entry] = schedule.due_time[entry] & 'h3FFFF;
      end else if (field <= 5) begin
        schedule.window[entry] = (schedule.window[entry] & ~('hFF << (8 * (field - 4))))
                               | (value << (8 * (field - 4)));
      end else if (field <= 9) begin
        schedule.payload[entry] = (schedule.payload[entry] & ~(32'hFF << (8 * (field - 6))))
                                | (32'(value) << (8 * (field - 6)));
      end
    end
  endtask

  task automatic write_wide(int address, int value, int bytes);
    for (int b = 0; b < bytes; b++) write_register(address + b, (value >> (8 * b)) & 'hFF);
  endtask

  task automatic program_entry(int entry, int responders, int due_time, int window_cycles,
                               bit [31:0] payload);
    int base;
    base = ADDR_ENTRY + 16 * entry;
    write_wide(base + 1, due_time, 3);
    write_wide(base + 4, window_cycles / 16, 2);
    write_wide(base + 6, payload, 4);
    write_register(base, ((responders - 1) << 4) | 1);
  endtask

  task automatic start_schedule();
    write_register(ADDR_CTRL, 1);
  endtask

  // Poll STATUS until every partition has filled its twiddle table. The core reset is
  // stretched for an unstated time, so a poll may still end with the error bit.
  task automatic wait_ready();
    int status;
    for (int poll = 0; poll < 400; poll++) begin
      ring_access_allowing(1'b0, ADDR_STATUS, 0, 1'b0, 1'b1, status);
      if (status >= 0 && status[0] === 1'b1) begin
        if (cycle - core_release_at < CORE_READY_CYCLES) begin
          fail($sformatf("STATUS shows the partitions ready %0d cycles after the core reset, before %0d",
                         cycle - core_release_at, CORE_READY_CYCLES));
        end
        $display("bench: partitions ready at cycle %0d", cycle);
        return;
      end
    end
    fail("the partitions never became ready");
  endtask

  // Reset the core 100 ps after an edge. Take the cycle at the edge and drive rst_n with
  // a delay and a blocking write: Verilator holds an initial process for the delay of a
  // nonblocking write (rst_n <= #0.1), so a cycle read after one is a cycle late there.
  task automatic core_reset_begin();
    longint at;
    @(posedge clk);
    at = cycle;
    #0.1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_at = at;
    cut_until = at + 8;
    cut_beats = 0;
    reset_register_copies();
    kill_ndps();
    $display("bench: core reset asserted at cycle %0d", at);
  endtask

  task automatic core_reset_end();
    longint at;
    @(posedge clk);
    at = cycle;
    #0.1;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_at = at;
    $display("bench: core reset released at cycle %0d", at);
  endtask

  // Reset the ring 100 ps after an edge, taking its cycle at the edge as the core reset does
  task automatic ring_reset_pulse(int ring_cycles);
    longint at;
    @(posedge ring_clk);
    at = ring_cycle;
    #0.1;
    ring_rst_n = 1'b0;
    $display("bench: ring reset at ring cycle %0d", at);
    repeat (ring_cycles) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    ring_frames.delete();
  endtask

  // Queue expected reports

  // Two ends closer than ORDER_MARGIN are ordered only when they fall in one cycle and
  // one of them is an NDP's, whose report then queues first.
  function automatic bit ends_ordered(expected_report first, expected_report second);
    if (second.end_cycle - first.end_cycle >= ORDER_MARGIN) return 1'b1;
    return first.end_cycle == second.end_cycle && first.measure != second.measure;
  endfunction

  task automatic expect_report(expected_report report);
    int position;
    position = reports.size();
    for (int i = 0; i < reports.size(); i++) begin
      if (report_first(report.end_cycle, report.measure, reports[i].end_cycle, reports[i].measure)) begin
        position = i;
        break;
      end
    end
    if (position > 0 && !ends_ordered(reports[position - 1], report)) begin
      bench_error($sformatf("%s and %s end too close together to order", reports[position - 1].label,
                            report.label));
    end
    if (position < reports.size() && !ends_ordered(report, reports[position])) begin
      bench_error($sformatf("%s and %s end too close together to order", report.label,
                            reports[position].label));
    end
    reports.insert(position, report);
  endtask

  task automatic expect_header_only(int status, longint at, string label);
    expected_report report;
    report = new();
    report.status = status;
    report.entry = window_entry;
    report.responders_minus_one = window_descriptor[9:8];
    report.descriptor_word = window_descriptor;
    report.end_cycle = at;
    report.missing = '0;
    report.model = null;
    report.label = label;
    report.measure = 1'b0;
    report.slot = -1;
    expect_report(report);
  endtask

  function automatic void build_beats(expected_report report, int sequence_number);
    bit [19:0] scales;
    current_beats.delete();
    scales = '0;
    if (report.status == STATUS_MEASURED) begin
      report.model.compute();
      scales = report.model.scale_field();
    end
    current_beats.push_back(report_header(report.entry, report.status, report.responders_minus_one,
                                          (report.status == STATUS_MEASURED) ? report.missing : 4'b0000,
                                          scales, sequence_number, report.descriptor_word));
    if (report.status == STATUS_MEASURED) begin
      for (int s = 0; s <= report.responders_minus_one; s++) begin
        for (int k = 0; k < TAPS; k++) current_beats.push_back(report.model.tap_beat(s, k));
      end
    end
  endfunction

  function automatic string beat_difference(bit [127:0] expected, logic [127:0] got, int beat);
    string text;
    if (beat == 0) begin
      return $sformatf("header expected %h got %h", expected, got);
    end
    text = $sformatf("stream %0d tap %0d:", (beat - 1) / TAPS, (beat - 1) % TAPS);
    for (int c = 0; c < CHAINS; c++) begin
      if (got[32*c +: 32] !== expected[32*c +: 32]) begin
        text = {text, $sformatf(" chain %0d expected I %0d Q %0d got I %0d Q %0d", c,
                                $signed(expected[32*c +: 16]), $signed(expected[32*c + 16 +: 16]),
                                $signed(got[32*c +: 16]), $signed(got[32*c + 16 +: 16]))};
      end
    end
    return text;
  endfunction

  // Check one beat of rpt_
  task automatic report_beat(logic [127:0] data, logic last, longint at);
    if (!report_active) begin
      if (reports.size() == 0 || reports[0].end_cycle > at + 8) begin
        fail($sformatf("report %0d: a header came that no NDP or window accounts for: %h",
                       reports_seen, data));
        report_active = 1'b1;
        current = null;
        current_beat = 0;
        if (last) report_active = 1'b0;
        return;
      end
      current = reports.pop_front();
      last_beats.delete();
      build_beats(current, reports_since_reset);
      current_beat = 0;
      current_errors = 0;
      report_active = 1'b1;
      header_rise = beat_valid_since;
      if (current.measure && current.last_tone >= 0) begin
        longint latency;
        latency = header_rise - current.last_tone;
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
        $display("bench: %s report header after %0d cycles", current.label, latency);
      end
    end
    last_beats.push_back(data);
    if (current != null) begin
      if (current_beat >= current_beats.size()) begin
        if (current_beat == current_beats.size()) begin
          fail($sformatf("report %0d (%s): more beats than the %0d expected", reports_seen, current.label,
                         current_beats.size()));
        end
      end else if (data !== current_beats[current_beat]) begin
        current_errors++;
        if (current_errors <= 8) begin
          fail($sformatf("report %0d (%s), beat %0d: %s", reports_seen, current.label, current_beat,
                         beat_difference(current_beats[current_beat], data, current_beat)));
        end
      end
      if (last !== (current_beat == current_beats.size() - 1) && current_beat < current_beats.size()) begin
        fail($sformatf("report %0d (%s): rpt_tlast is %b at beat %0d of %0d", reports_seen,
                       current.label, last, current_beat, current_beats.size()));
      end
    end
    current_beat++;
    if (last === 1'b1) report_done();
  endtask

  task automatic report_done();
    if (current != null) begin
      $display("bench: report %0d (%s) complete, %0d beats, status %0d%s", reports_seen, current.label,
               current_beat, current.status, (current_errors == 0) ? "" : ", with mismatches");
      if (current.status == STATUS_MEASURED) slots.free_slot(current.slot);
    end
    outstanding--;
    if (outstanding == 3) room_since = cycle;
    report_active = 1'b0;
    current = null;
    reports_seen++;
    reports_since_reset++;
    report_count++;
  endtask

  // Open the window of a descriptor
  task automatic descriptor_accepted(logic [63:0] data, longint at);
    int entry;
    entry = data[5:0];
    if (window_open) fail($sformatf("descriptor of entry %0d accepted while a window is open", entry));
    window_open = 1'b1;
    window_opened = at;
    window_entry = entry;
    window_descriptor = data;
    window_closes = at + 16 * longint'(data[31:16]);
    schedule.issued_at[entry] = at;
    outstanding++;
    $display("bench: window of entry %0d taken in cycle %0d, serves first tones to cycle %0d", entry, at,
             window_closes);
  endtask

  // Check a new descriptor
  task automatic descriptor_offered(logic [63:0] data, longint at);
    int entry;
    entry = data[5:0];
    if ($isunknown(data)) begin
      fail($sformatf("desc_data is unknown: %h", data));
      return;
    end
    offered_entries.push_back(entry);
    if (window_open && at - window_opened > EDGE_MARGIN && window_closes - at > EDGE_MARGIN) begin
      fail($sformatf("entry %0d is offered while the window of entry %0d is open", entry, window_entry));
    end
    if (!schedule.pending(entry, at, 1'b0)) begin
      fail($sformatf("entry %0d is offered at cycle %0d before it is due", entry, at));
    end
    for (int i = 0; i < entry; i++) begin
      if (schedule.pending(i, at - EDGE_MARGIN, 1'b1)) begin
        fail($sformatf("entry %0d is offered while entry %0d is pending", entry, i));
      end
    end
    if (data !== schedule.descriptor_of(entry)) begin
      fail($sformatf("descriptor of entry %0d is %h, expected %h", entry, data, schedule.descriptor_of(entry)));
    end
  endtask

  // Check that due entries are offered
  task automatic descriptor_liveness(longint at);
    if (descriptor_missed) return;
    if (core_in_reset || at - core_release_at < 64 || window_open || prev_desc_valid) return;
    if (at - window_closed_at < 48 || outstanding >= 4 || at - room_since < 48) return;
    for (int i = 0; i < ENTRIES; i++) begin
      if (schedule.pending(i, at - 48, 1'b1)) begin
        fail($sformatf("entry %0d is due and not offered", i));
        descriptor_missed = 1'b1;
        return;
      end
    end
  endtask

  // Observe desc_ and rpt_
  task automatic observe_mac(longint now);
    longint at;
    bit cut;
    at = now - 1;
    cut = (at <= cut_until) || core_in_reset;

    // Check the descriptor port
    if (!cut && at > 16) begin
      if ($isunknown(desc_valid)) fail("desc_valid is unknown");
      if (prev_desc_valid === 1'b1 && !prev_desc_ready && at - 1 > cut_until) begin
        if (desc_valid !== 1'b1 || desc_data !== prev_desc_data) begin
          fail("desc_valid or desc_data changed before desc_ready");
        end
      end
      if (desc_valid === 1'b1 && (prev_desc_valid !== 1'b1 || prev_desc_ready)) descriptor_offered(desc_data, at);
      if (desc_valid === 1'b1 && desc_ready_now) descriptor_accepted(desc_data, at);
      descriptor_liveness(at);
    end
    if (core_in_reset && at - core_reset_at > 6 && desc_valid !== 1'b0) begin
      fail("desc_valid is not 0 while the core is in reset");
    end

    // Check the report port
    if (core_in_reset && at - core_reset_at > 6 && rpt_tvalid !== 1'b0) begin
      fail("rpt_tvalid is not 0 while the core is in reset");
    end
    if (!cut && at > 16) begin
      if ($isunknown(rpt_tvalid)) fail("rpt_tvalid is unknown");
      if (prev_rpt_valid === 1'b1 && !prev_rpt_ready && at - 1 > cut_until) begin
        if (rpt_tvalid !== 1'b1 || rpt_tdata !== prev_rpt_data || rpt_tlast !== prev_rpt_last) begin
          fail("rpt_tvalid, rpt_tdata or rpt_tlast changed before rpt_tready");
        end
      end
      if (rpt_tvalid === 1'b1 && (prev_rpt_valid !== 1'b1 || prev_rpt_ready)) beat_valid_since = at;
      if (rpt_tvalid === 1'b1 && rpt_ready_now) begin
        if ($isunknown(rpt_tlast) || $isunknown(rpt_tdata)) fail("a report beat is unknown");
        report_beat(rpt_tdata, rpt_tlast, at);
      end

      // Count the cycles in which a last beat waits, and note when it moves
      if (rpt_tvalid === 1'b1 && rpt_tlast === 1'b1) begin
        if (rpt_ready_now) begin
          last_waited = 0;
          last_moved_at = at;
          last_release_at = -1;
        end else begin
          last_waited++;
        end
      end
    end else if (at <= cut_until && rpt_tvalid === 1'b1 && rpt_ready_now) begin
      // Allow a beat or two of a cut report
      cut_beats++;
      if (rpt_tlast === 1'b1) fail("a report cut by the core reset ended with rpt_tlast");
    end

    prev_desc_valid = desc_valid;
    prev_desc_data = desc_data;
    prev_desc_ready = desc_ready_now;
    prev_rpt_valid = rpt_tvalid;
    prev_rpt_data = rpt_tdata;
    prev_rpt_last = rpt_tlast;
    prev_rpt_ready = rpt_ready_now;
  endtask

  // Whether the next beat to move is the last of its report
  function automatic bit next_beat_last();
    if (report_active) return current != null && current_beat == current_beats.size() - 1;
    return reports.size() > 0 && !reports[0].measure;
  endfunction

  function automatic bit report_stalled();
    return report_active && reports_seen == stall_report && current_beat >= 1;
  endfunction

  // Drive the ready policies for cycle now
  task automatic drive_mac(longint now);
    case (desc_ready_mode)
      0: desc_ready_now = 1'b1;
      1: desc_ready_now = ($urandom_range(3, 0) == 0);
      3: desc_ready_now = (now == desc_ready_at);
      default: desc_ready_now = 1'b0;
    endcase
    if (rpt_hold_low || report_stalled()) rpt_ready_now = 1'b0;
    else if (next_beat_last() && last_release_at >= 0) rpt_ready_now = now >= last_release_at;
    else if (next_beat_last() && last_hold_cycles > 0) rpt_ready_now = last_waited >= last_hold_cycles;
    else if (rpt_ready_mode == 1) rpt_ready_now = ($urandom_range(9, 0) < 6);
    else rpt_ready_now = 1'b1;
    desc_ready <= desc_ready_now;
    rpt_tready <= rpt_ready_now;
  endtask

  // Retire a window that ran out, once the first tones of its last cycle are decided
  task automatic window_tick(longint now);
    if (window_open && now >= window_closes) begin
      window_open = 1'b0;
      window_closed_at = window_closes;
      no_ndp_count++;
      $display("bench: window of entry %0d runs out at cycle %0d", window_entry, window_closes);
      expect_header_only(STATUS_NO_NDP, window_closes, $sformatf("entry %0d, no NDP", window_entry));
    end
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  // Sleep through long waits instead of waking every cycle. The clock may run up to a
  // few tenths of a percent off the nominal period, so the sleep stops well short.
  task automatic wait_until(longint at);
    while (at - cycle > 400) #(real'(at - cycle - 300) * 0.99 * clk_period_ns);
    while (cycle < at) @(posedge clk);
  endtask
