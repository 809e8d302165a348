// Window peak, tap read-out and scaling

module ksme_tap_extract #(
  parameter int ENGINES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [8:0]                       win_start,

  input  logic                             pass_start,
  input  logic                             missing,

  input  logic [ENGINES-1:0]               edge_valid,
  input  logic [ENGINES-1:0][2:0]          edge_stage,
  input  logic [ENGINES-1:0][7:0]          edge_index,
  input  logic [ENGINES-1:0]               out_valid,
  input  logic [ENGINES-1:0][2:0]          out_stage,
  input  logic [ENGINES-1:0]               out_last,
  input  logic [ENGINES-1:0][3:0][31:0]    out_point,
  input  logic [ENGINES-1:0][4:0]          block_exp,
  output logic [ENGINES-1:0][15:0]         peak,
  output logic [ENGINES-1:0]               peak_ready,

  input  logic                             taps_start,
  input  logic [ENGINES-1:0][3:0]          common_scale,
  input  logic [1:0]                       slot,
  input  logic [1:0]                       pass_index,
  output logic [ENGINES-1:0][3:0]          tap_ren,
  output logic [ENGINES-1:0][3:0][6:0]     tap_raddr,
  input  logic [ENGINES-1:0][3:0][63:0]    bank_data,
  output logic                             taps_done,

  output logic                             tap_valid,
  input  logic                             tap_ready,
  output logic [8:0]                       tap_addr,
  output logic [63:0]                      tap_data
);

  localparam int LANE_W = ENGINES > 1 ? $clog2(ENGINES) : 1;
  localparam int WORDS  = 32 * ENGINES;
  localparam int SLOTS  = 8;

  // window peak of each lane

  for (genvar e = 0; e < ENGINES; e++) begin : g_peak
    logic [7:0]  reversed;
    logic [9:0]  offset;
    logic        window_valid;
    logic [1:0]  window_point;
    logic        select_valid;
    logic [15:0] select_re;
    logic [15:0] select_im;
    logic        magnitude_valid;
    logic [15:0] magnitude;
    logic [15:0] largest;
    logic [3:0]  final_delay;
    logic [3:0]  lead;
    logic [13:3] normalized;
    logic [15:0] peak_value;
    logic        ready_flag;

    // locate the window tap among the four stage 4 outputs
    assign reversed = {edge_index[e][1:0], edge_index[e][3:2], edge_index[e][5:4], edge_index[e][7:6]};
    assign offset   = {2'b00, reversed} - {win_start, 1'b0};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_valid <= 1'b0;
      end else begin
        window_valid <= edge_valid[e] && edge_stage[e] == 3'd4 && offset[7:6] == 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      window_point <= 2'd0 - offset[9:8];
    end

    // take the magnitudes of the window tap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= window_valid;
      end
    end

    always_ff @(posedge clk) begin
      logic [15:0] value_re;
      logic [15:0] value_im;
      value_re  = out_point[e][window_point][15:0];
      value_im  = out_point[e][window_point][31:16];
      select_re <= value_re[15] ? -value_re : value_re;
      select_im <= value_im[15] ? -value_im : value_im;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        magnitude_valid <= 1'b0;
      end else begin
        magnitude_valid <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      magnitude <= select_re > select_im ? select_re : select_im;
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        largest <= '0;
      end else if (magnitude_valid && magnitude > largest) begin
        largest <= magnitude;
      end
    end

    // convert the largest tap once stage 4 has drained
    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        final_delay <= '0;
      end else begin
        final_delay <= {final_delay[2:0], out_valid[e] && out_last[e] && out_stage[e] == 3'd4};
      end
    end

    always_comb begin
      lead = 4'd0;
      for (int k = 1; k < 15; k++) begin
        if (largest[k]) begin
          lead = 4'(k);
        end
      end
    end

    always_ff @(posedge clk) begin
      logic [15:0] aligned;
      aligned    = largest << (4'd14 - lead);
      normalized <= aligned[13:3];
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        peak_value <= '0;
      end else if (final_delay[3] && largest != '0) begin
        peak_value <= {5'(lead) + block_exp[e] + 5'd1, normalized[13:3]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_flag <= 1'b0;
      end else if (pass_start) begin
        ready_flag <= missing;
      end else if (final_delay[3]) begin
        ready_flag <= 1'b1;
      end
    end

    assign peak[e]       = peak_value;
    assign peak_ready[e] = ready_flag;
  end

  // tap read-out

  logic                  read_active;
  logic                  read_missing;
  logic [LANE_W-1:0]     read_lane;
  logic [4:0]            read_word;
  logic [3:0]            pending;
  logic                  issue;
  logic                  accept;
  logic [6:0]            accepted;

  logic [ENGINES-1:0]    shift_left;
  logic [ENGINES-1:0][3:0] shift_amount;

  logic [8:0]            pair;
  logic [9:0]            sample_even;
  logic [9:0]            sample_odd;
  logic [1:0]            bank_even;
  logic [1:0]            bank_odd;

  logic [3:1]            info_valid;
  logic                  info_zero [3:1];
  logic [LANE_W-1:0]     info_lane [3:1];
  logic [4:0]            info_word [3:1];
  logic [1:0]            info_bank_even [3:1];
  logic [1:0]            info_bank_odd [3:1];
  logic                  info_half_even [3:1];
  logic                  info_half_odd [3:1];

  logic                  select_valid;
  logic [LANE_W-1:0]     select_lane;
  logic [4:0]            select_word;
  logic [63:0]           select_taps;

  logic                  scaled_valid;
  logic [8:0]            scaled_addr;
  logic [63:0]           scaled_taps;

  logic [72:0]           queue [SLOTS];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [3:0]            queue_count;

  // set the shift of each lane to the common scale
  always_ff @(posedge clk) begin
    if (taps_start) begin
      for (int e = 0; e < ENGINES; e++) begin
        logic signed [5:0] difference;
        difference      = $signed({1'b0, block_exp[e]}) - $signed({2'b00, common_scale[e]});
        shift_left[e]   <= !difference[5];
        shift_amount[e] <= difference[5] ? 4'(-difference) : difference[3:0];
        // A missing chain's block exponent is never set, so its zero taps get no shift.
        if (missing) begin
          shift_left[e]   <= 1'b1;
          shift_amount[e] <= '0;
        end
      end
    end
  end

  // step through 32 words of each lane while the queue has room
  assign accept = tap_valid && tap_ready;
  assign issue  = read_active && pending != 4'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_lane   <= '0;
      read_word   <= '0;
    end else if (taps_start) begin
      read_active <= 1'b1;
      read_lane   <= '0;
      read_word   <= '0;
    end else if (issue) begin
      read_word <= read_word + 5'd1;
      if (read_word == 5'd31) begin
        read_lane <= read_lane + 1'b1;
        if (read_lane == LANE_W'(ENGINES - 1)) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taps_start) begin
      read_missing <= missing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 4'(issue) - 4'(accept);
    end
  end

  // Read samples 2w and 2w + 1 together. The pair starts on an even sample, so no
  // carry crosses digit 0 and the two digit sums, and so their banks, differ.
  assign pair        = win_start + 9'(read_word);
  assign sample_even = {pair, 1'b0};
  assign sample_odd  = {pair, 1'b1};
  assign bank_even   = sample_even[1:0] + sample_even[3:2] + sample_even[5:4] + sample_even[7:6] + sample_even[9:8];
  assign bank_odd    = sample_odd[1:0] + sample_odd[3:2] + sample_odd[5:4] + sample_odd[7:6] + sample_odd[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ren <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 4; b++) begin
          tap_ren[e][b] <= issue && !read_missing && read_lane == LANE_W'(e)
                           && (bank_even == 2'(b) || bank_odd == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_even == 2'(b)) begin
          tap_raddr[e][b] <= {sample_even[1:0], sample_even[3:2], sample_even[5:4], sample_even[7]};
        end else begin
          tap_raddr[e][b] <= {sample_odd[1:0], sample_odd[3:2], sample_odd[5:4], sample_odd[7]};
        end
      end
    end
  end

  // carry the word's place until the bank data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid   <= '0;
      select_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      info_valid   <= {info_valid[2:1], issue};
      select_valid <= info_valid[3];
      scaled_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    info_zero[1]      <= read_missing;
    info_lane[1]      <= read_lane;
    info_word[1]      <= read_word;
    info_bank_even[1] <= bank_even;
    info_bank_odd[1]  <= bank_odd;
    info_half_even[1] <= sample_even[6];
    info_half_odd[1]  <= sample_odd[6];
    for (int k = 2; k <= 3; k++) begin
      info_zero[k]      <= info_zero[k-1];
      info_lane[k]      <= info_lane[k-1];
      info_word[k]      <= info_word[k-1];
      info_bank_even[k] <= info_bank_even[k-1];
      info_bank_odd[k]  <= info_bank_odd[k-1];
      info_half_even[k] <= info_half_even[k-1];
      info_half_odd[k]  <= info_half_odd[k-1];
    end
  end

  // pick the two taps from the bank words
  always_ff @(posedge clk) begin
    logic [63:0] word_even;
    logic [63:0] word_odd;
    word_even   = bank_data[info_lane[3]][info_bank_even[3]];
    word_odd    = bank_data[info_lane[3]][info_bank_odd[3]];
    select_lane <= info_lane[3];
    select_word <= info_word[3];
    if (info_zero[3]) begin
      select_taps <= '0;
    end else begin
      select_taps[31:0]  <= info_half_even[3] ? word_even[63:32] : word_even[31:0];
      select_taps[63:32] <= info_half_odd[3] ? word_odd[63:32] : word_odd[31:0];
    end
  end

  // scale the four values of the word
  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic [15:0] scaled;

    ksme_tap_scale u_scale (
      .value  (select_taps[16*k +: 16]),
      .left   (shift_left[select_lane]),
      .amount (shift_amount[select_lane]),
      .result (scaled)
    );

    always_ff @(posedge clk) begin
      scaled_taps[16*k +: 16] <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    scaled_addr <= {slot, 2'(pass_index * ENGINES + 32'(select_lane)), select_word};
  end

  // queue the words ahead of the port
  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      queue[queue_write] <= {scaled_addr, scaled_taps};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (scaled_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_count != 4'd0 && (!tap_valid || tap_ready)) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(scaled_valid) - 4'(queue_count != 4'd0 && (!tap_valid || tap_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else if (!tap_valid || tap_ready) begin
      tap_valid <= queue_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if ((!tap_valid || tap_ready) && queue_count != 4'd0) begin
      {tap_addr, tap_data} <= queue[queue_read];
    end
  end

  // The checks below judge only once this block has seen its reset, since before that
  // its registers hold start values that mean nothing. Only the checks read this flag.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // tap_valid and the tap fields hold until the word is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    tap_valid && !tap_ready |=> tap_valid && $stable(tap_addr) && $stable(tap_data));

  // count the accepted words of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted  <= '0;
      taps_done <= 1'b0;
    end else begin
      taps_done <= accept && accepted == 7'(WORDS - 1);
      if (taps_start) begin
        accepted <= '0;
      end else if (accept) begin
        accepted <= accepted + 7'd1;
      end
    end
  end

endmodule
