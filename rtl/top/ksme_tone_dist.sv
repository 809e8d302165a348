// Tone distribution and NDP tracking

module ksme_tone_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tones from the receiver
  input  logic [3:0]   tone_valid,
  input  logic [47:0]  tone_i,
  input  logic [47:0]  tone_q,
  input  logic [39:0]  tone_index,
  input  logic [7:0]   tone_ltf,

  // configuration
  input  logic [3:0]   chain_en,
  input  logic [8:0]   win_start,
  input  logic         sign_update,

  // sign table access
  input  logic         sign_write,
  input  logic         sign_read,
  input  logic [7:0]   sign_byte,
  input  logic [7:0]   sign_wdata,
  output logic         sign_rvalid,
  output logic [7:0]   sign_rdata,

  // partition status
  input  logic [3:0]   stat_ready,
  input  logic [3:0]   stat_ltf_busy,
  output logic         partitions_ready,

  // window and slots
  input  logic         window_open,
  input  logic [63:0]  window_desc,
  output logic         ndp_claim,
  output logic         ndp_refuse,
  input  logic [3:0]   slot_busy,
  output logic         slot_alloc,
  output logic [1:0]   slot_alloc_index,

  // measured report job at the end of an accepted NDP
  output logic         job_push,
  output logic [1:0]   job_slot,
  output logic [3:0]   job_missing,
  output logic [63:0]  job_desc,

  // status and counter events
  output logic         ndp_receiving,
  output logic         ndp_starting,
  output logic         skip_event,
  output logic [3:0]   missing_event,

  // partitions
  output logic [3:0]   part_tone_valid,
  output logic [51:0]  part_tone_i,
  output logic [51:0]  part_tone_q,
  output logic [39:0]  part_tone_index,
  output logic [7:0]   part_tone_ltf,
  output logic [35:0]  part_win_start,
  output logic [3:0]   part_ndp_start,
  output logic [7:0]   part_ndp_slot,
  output logic [3:0]   part_ndp_abort
);

  // Cycles in which a new acceptance is held off after one, until the partitions'
  // stat_ltf_busy for that NDP has come back through the input registers.
  localparam int ACCEPT_HOLD = 7;

  localparam logic [7:0]  FINISH_TIMEOUT = 8'd255;
  localparam logic [13:0] TONE_TIMEOUT   = 14'd255;
  localparam logic [13:0] LTF_TIMEOUT    = 14'd12287;

  // Line registers after the entry stage. The sign lookup happens in the first four
  // and takes three more cycles, so the sign is applied at the last one.
  localparam int LINE = 7;

  // entry registers
  logic [3:0]       entry_valid;
  logic [3:0][11:0] entry_i;
  logic [3:0][11:0] entry_q;
  logic [3:0][9:0]  entry_index;
  logic [3:0][1:0]  entry_ltf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (tone_valid[c]) begin
        entry_i[c]     <= tone_i[12*c +: 12];
        entry_q[c]     <= tone_q[12*c +: 12];
        entry_index[c] <= tone_index[10*c +: 10];
        entry_ltf[c]   <= tone_ltf[2*c +: 2];
      end
    end
  end

  // partition status inputs
  logic [3:0] ready_q;
  logic [3:0] busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      busy_q  <= '1;
    end else begin
      ready_q <= stat_ready;
      busy_q  <= stat_ltf_busy;
    end
  end

  assign partitions_ready = &ready_q;

  // tracker state
  logic             active;
  logic             accepted;
  logic [3:0]       tracked;
  logic [3:0]       receiving;
  logic [3:0]       missing;
  logic [3:0][11:0] expected;
  logic [7:0]       finish_timer;
  logic             finish_running;
  logic             finish_expired;
  logic [3:0][13:0] gap_timer;
  logic [3:0]       gap_expired;
  logic [2:0]       accept_hold;
  logic [1:0]       slot;
  logic [63:0]      ndp_desc;

  // start detection
  logic [3:0] start_tone;
  logic       start;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      start_tone[c] = !active && entry_valid[c] && chain_en[c] && {entry_ltf[c], entry_index[c]} == 12'd0;
    end
  end

  assign start = |start_tone;

  // acceptance
  logic       slot_free;
  logic [1:0] free_slot;
  logic       parts_ok;
  logic       accept;

  always_comb begin
    free_slot = 2'd0;
    for (int z = 3; z >= 0; z--) begin
      if (!slot_busy[z]) begin
        free_slot = 2'(z);
      end
    end
  end

  assign slot_free  = !(&slot_busy);
  assign parts_ok   = (&ready_q) && !(|busy_q) && accept_hold == 3'd0;
  assign accept     = start && window_open && slot_free && parts_ok && !sign_update;
  assign ndp_claim  = accept;
  assign ndp_refuse = start && window_open && !accept;

  // sequence check of every tracked chain
  logic [3:0] in_ndp;
  logic [3:0] tone_in;
  logic [3:0] hit;
  logic [3:0] declare;
  logic [3:0] take;
  logic [3:0] finish;
  logic [3:0] receiving_next;
  logic [3:0] timeout;
  logic       forward_on;
  logic       ndp_end;

  assign timeout    = {4{active}} & ({4{finish_expired}} | gap_expired);
  assign forward_on = active ? accepted : accept;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_ndp[c]  = active ? receiving[c] : start && chain_en[c];
      tone_in[c] = active ? entry_valid[c] && receiving[c] : start_tone[c];
      hit[c]     = tone_in[c] && {entry_ltf[c], entry_index[c]} == (active ? expected[c] : 12'd0);
      declare[c] = in_ndp[c] && ((tone_in[c] && !hit[c]) || timeout[c]);
      take[c]    = hit[c] && !declare[c];
      finish[c]  = take[c] && {entry_ltf[c], entry_index[c]} == 12'hFFF;
      receiving_next[c] = in_ndp[c] && !declare[c] && !finish[c];
    end
  end

  assign ndp_end      = (active || start) && receiving_next == 4'd0;
  assign ndp_starting = start;

  // tracker update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      accepted       <= 1'b0;
      tracked        <= '0;
      receiving      <= '0;
      missing        <= '0;
      finish_running <= 1'b0;
      accept_hold    <= '0;
    end else begin
      active    <= (active || start) && !ndp_end;
      receiving <= receiving_next;

      if (start) begin
        accepted <= accept;
        tracked  <= chain_en;
        missing  <= declare;
      end else begin
        missing  <= missing | declare;
      end

      if (start) begin
        finish_running <= 1'b0;
      end else if (|finish) begin
        finish_running <= 1'b1;
      end

      if (accept) begin
        accept_hold <= 3'(ACCEPT_HOLD);
      end else if (accept_hold != 3'd0) begin
        accept_hold <= accept_hold - 3'd1;
      end
    end
  end

  // expected tones and time-outs
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (start) begin
        expected[c] <= take[c] ? 12'd1 : 12'd0;
      end else if (take[c]) begin
        expected[c] <= expected[c] + 12'd1;
      end
    end

    // Reload a chain's gap timer on each of its tones and hold it while idle. A tone
    // that is not taken declares the chain missing, so its reload does no harm.
    for (int c = 0; c < 4; c++) begin
      if (!active || entry_valid[c]) begin
        gap_timer[c] <= (active && entry_index[c] == 10'h3FF) ? LTF_TIMEOUT : TONE_TIMEOUT;
      end else if (gap_timer[c] != 14'd0) begin
        gap_timer[c] <= gap_timer[c] - 14'd1;
      end
    end

    if (!finish_running) begin
      finish_timer <= FINISH_TIMEOUT;
    end else if (finish_timer != 8'd0) begin
      finish_timer <= finish_timer - 8'd1;
    end
  end

  // flag each time-out a cycle ahead, off the tone check's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_expired <= 1'b0;
      gap_expired    <= '0;
    end else begin
      finish_expired <= !start && finish_running && finish_timer == 8'd1;
      for (int c = 0; c < 4; c++) begin
        gap_expired[c] <= gap_timer[c] == 14'd1 && !entry_valid[c];
      end
    end
  end

  // claimed descriptor and slot
  logic [8:0] win_shadow;
  logic [3:0] enabled_shadow;

  always_ff @(posedge clk) begin
    if (accept) begin
      ndp_desc       <= window_desc;
      slot           <= free_slot;
      win_shadow     <= win_start;
      enabled_shadow <= chain_en;
    end
  end

  // events for the counters, the slots and the report queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_event    <= 1'b0;
      missing_event <= '0;
      slot_alloc    <= 1'b0;
      job_push      <= 1'b0;
    end else begin
      skip_event    <= start && !accept;
      missing_event <= declare;
      slot_alloc    <= accept;
      job_push      <= ndp_end && forward_on;
    end
  end

  assign ndp_receiving    = active;
  assign slot_alloc_index = slot;
  assign job_slot         = slot;
  assign job_missing      = ~tracked | missing;
  assign job_desc         = ndp_desc;

  // NDP start, slot and window start towards the partitions
  logic       start_1;
  logic       start_2;
  logic [3:0] start_out;
  logic [3:0] start_spine;
  logic [3:0][1:0] slot_out;
  logic [3:0][1:0] slot_spine;
  logic [3:0][8:0] win_out;
  logic [3:0][8:0] win_spine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1     <= 1'b0;
      start_2     <= 1'b0;
      start_out   <= '0;
      start_spine <= '0;
    end else begin
      start_1     <= accept;
      start_2     <= start_1;
      start_out   <= {4{start_1}};
      start_spine <= start_out;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      slot_out[c]   <= slot;
      slot_spine[c] <= slot_out[c];
      win_out[c]    <= win_shadow;
      win_spine[c]  <= win_out[c];
    end
  end

  // tone line
  logic [LINE-1:0][3:0]       line_valid;
  logic [LINE-1:0][3:0]       line_abort;
  logic [LINE-1:0][3:0][11:0] line_i;
  logic [LINE-1:0][3:0][11:0] line_q;
  logic [LINE-1:0][3:0][9:0]  line_index;
  logic [LINE-1:0][3:0][1:0]  line_ltf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_abort <= '0;
    end else begin
      line_valid[0] <= take & {4{forward_on}};
      line_abort[0] <= declare & {4{forward_on}};
      for (int k = 1; k < LINE; k++) begin
        line_valid[k] <= line_valid[k-1];
        line_abort[k] <= line_abort[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_i[0]     <= entry_i;
    line_q[0]     <= entry_q;
    line_index[0] <= entry_index;
    line_ltf[0]   <= entry_ltf;
    for (int k = 1; k < LINE; k++) begin
      line_i[k]     <= line_i[k-1];
      line_q[k]     <= line_q[k-1];
      line_index[k] <= line_index[k-1];
      line_ltf[k]   <= line_ltf[k-1];
    end
  end

  // sign lookup: chain p reads in the cycles where the phase is p
  logic [1:0] phase;
  logic       lookup_valid;
  logic [9:0] lookup_index;
  logic [7:0] chain_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    lookup_valid = 1'b0;
    lookup_index = '0;
    for (int k = 0; k < 4; k++) begin
      lookup_valid = lookup_valid | line_valid[k][phase];
      lookup_index = lookup_index | (line_index[k][phase] & {10{line_valid[k][phase]}});
    end
  end

  ksme_sign_table u_sign_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_chain (phase),
    .lookup_index (lookup_index),
    .chain_code   (chain_code),
    .write        (sign_write),
    .read         (sign_read),
    .byte_addr    (sign_byte),
    .wdata        (sign_wdata),
    .rvalid       (sign_rvalid),
    .rdata        (sign_rdata)
  );

  // sign applied at the end of the line, then output and spine registers
  logic [3:0]       tone_out_valid;
  logic [3:0]       abort_out;
  logic [3:0][12:0] tone_out_i;
  logic [3:0][12:0] tone_out_q;
  logic [3:0][9:0]  tone_out_index;
  logic [3:0][1:0]  tone_out_ltf;
  logic [3:0]       tone_spine_valid;
  logic [3:0]       abort_spine;
  logic [3:0][12:0] tone_spine_i;
  logic [3:0][12:0] tone_spine_q;
  logic [3:0][9:0]  tone_spine_index;
  logic [3:0][1:0]  tone_spine_ltf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_out_valid   <= '0;
      abort_out        <= '0;
      tone_spine_valid <= '0;
      abort_spine      <= '0;
    end else begin
      tone_out_valid   <= line_valid[LINE-1];
      abort_out        <= line_abort[LINE-1] | ({4{start_2}} & ~enabled_shadow);
      tone_spine_valid <= tone_out_valid;
      abort_spine      <= abort_out;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      tone_out_i[c]       <= apply_sign(line_i[LINE-1][c], chain_code[2*c +: 2]);
      tone_out_q[c]       <= apply_sign(line_q[LINE-1][c], chain_code[2*c +: 2]);
      tone_out_index[c]   <= line_index[LINE-1][c];
      tone_out_ltf[c]     <= line_ltf[LINE-1][c];
      tone_spine_i[c]     <= tone_out_i[c];
      tone_spine_q[c]     <= tone_out_q[c];
      tone_spine_index[c] <= tone_out_index[c];
      tone_spine_ltf[c]   <= tone_out_ltf[c];
    end
  end

  assign part_tone_valid = tone_spine_valid;
  assign part_tone_i     = tone_spine_i;
  assign part_tone_q     = tone_spine_q;
  assign part_tone_index = tone_spine_index;
  assign part_tone_ltf   = tone_spine_ltf;
  assign part_win_start  = win_spine;
  assign part_ndp_start  = start_spine;
  assign part_ndp_slot   = slot_spine;
  assign part_ndp_abort  = abort_spine;

  // multiply by the sign code: 01 is +1, 11 is -1, the others null
  function automatic logic [12:0] apply_sign(input logic [11:0] value, input logic [1:0] code);
    logic [12:0] wide;
    wide = {value[11], value};
    case (code)
      2'b01:   return wide;
      2'b11:   return -wide;
      default: return 13'd0;
    endcase
  endfunction

endmodule
