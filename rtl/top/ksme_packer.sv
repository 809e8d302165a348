// Report packer

module ksme_packer (
  input  logic         clk,
  input  logic         rst_n,

  // partition status
  input  logic [3:0]   stat_done,
  input  logic [19:0]  stat_cscale,

  // slot reservation at NDP acceptance
  input  logic         slot_alloc,
  input  logic [1:0]   slot_alloc_index,
  output logic [3:0]   slot_busy,

  // report jobs: a measured NDP, or a header-only window
  input  logic         ndp_push,
  input  logic [1:0]   ndp_slot,
  input  logic [3:0]   ndp_missing,
  input  logic [63:0]  ndp_desc,
  input  logic         header_push,
  input  logic [1:0]   header_status,
  input  logic [63:0]  header_desc,

  // CSI store reads
  output logic [3:0]   csi_read,
  output logic         csi_parity,
  output logic [7:0]   csi_addr,
  input  logic [3:0]   csi_grant,
  input  logic [255:0] csi_data,

  // report stream
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic         report_done
);

  localparam logic [1:0] STATUS_MEASURED = 2'd0;

  // partition status inputs
  logic [3:0]  done_q;
  logic [19:0] cscale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= stat_done;
    end
  end

  always_ff @(posedge clk) begin
    cscale_q <= stat_cscale;
  end

  // report queue
  logic [3:0][1:0]  job_status;
  logic [3:0][1:0]  job_slot;
  logic [3:0][3:0]  job_missing;
  logic [3:0][63:0] job_desc;
  logic [1:0]       job_write;
  logic [1:0]       job_read;
  logic [2:0]       job_count;
  logic             job_pop;
  logic [1:0]       second_write;

  assign second_write = job_write + 2'(ndp_push);

  always_ff @(posedge clk) begin
    if (ndp_push) begin
      job_status[job_write]  <= STATUS_MEASURED;
      job_slot[job_write]    <= ndp_slot;
      job_missing[job_write] <= ndp_missing;
      job_desc[job_write]    <= ndp_desc;
    end
    if (header_push) begin
      job_status[second_write]  <= header_status;
      job_slot[second_write]    <= 2'd0;
      job_missing[second_write] <= 4'd0;
      job_desc[second_write]    <= header_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read  <= '0;
      job_count <= '0;
    end else begin
      job_write <= job_write + 2'(ndp_push) + 2'(header_push);
      job_read  <= job_read + 2'(job_pop);
      job_count <= job_count + 3'(ndp_push) + 3'(header_push) - 3'(job_pop);
    end
  end

  // common scales from chain 0 and done counts of chains 1 to 3, in NDP order
  logic [3:0][19:0] scale_fifo;
  logic [1:0]       scale_write;
  logic [1:0]       scale_read;
  logic [2:0]       scale_count;
  logic [3:1][2:0]  done_count;
  logic             measured_ready;
  logic             take_done;

  always_ff @(posedge clk) begin
    if (done_q[0]) begin
      scale_fifo[scale_write] <= cscale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_write <= '0;
      scale_read  <= '0;
      scale_count <= '0;
      done_count  <= '0;
    end else begin
      scale_write <= scale_write + 2'(done_q[0]);
      scale_read  <= scale_read + 2'(take_done);
      scale_count <= scale_count + 3'(done_q[0]) - 3'(take_done);
      for (int c = 1; c < 4; c++) begin
        done_count[c] <= done_count[c] + 3'(done_q[c]) - 3'(take_done);
      end
    end
  end

  assign measured_ready = scale_count != 3'd0 && done_count[1] != 3'd0 && done_count[2] != 3'd0 &&
                          done_count[3] != 3'd0;

  // head job
  logic        head_valid;
  logic [1:0]  head_status;
  logic [1:0]  head_slot;
  logic [63:0] head_desc;
  logic        head_measured;
  logic [19:0] head_scale;
  logic [3:0]  head_missing;

  assign head_valid    = job_count != 3'd0;
  assign head_status   = job_status[job_read];
  assign head_slot     = job_slot[job_read];
  assign head_desc     = job_desc[job_read];
  assign head_measured = head_status == STATUS_MEASURED;
  assign head_scale    = head_measured ? scale_fifo[scale_read] : 20'd0;
  assign head_missing  = head_measured ? job_missing[job_read] : 4'd0;

  // report sequencing
  typedef enum logic [1:0] {
    IDLE,
    LOW,
    HIGH
  } state_t;

  state_t                state;
  logic [15:0]           sequence_number;
  logic                  can_load;
  logic                  start_report;
  logic                  load_low;
  logic                  load_high;
  logic                  beat_moves;

  // Two hold buffers of one word per chain let the bank reads of the next word run
  // while the current one leaves as two beats.
  logic [1:0][3:0][63:0] hold;
  logic [1:0][3:0]       got;
  logic [3:0]            asked;
  logic                  asked_entry;
  logic                  fill_entry;
  logic                  fill_active;
  logic [1:0]            fill_stream;
  logic [4:0]            fill_word;
  logic [3:0]            requested;
  logic [3:0]            granted;
  logic                  fill_last;
  logic                  fill_open;
  logic                  fill_next;
  logic                  skid_valid;
  logic                  out_entry;
  logic [1:0]            out_stream;
  logic [4:0]            out_word;
  logic                  out_last;
  logic                  out_full;

  // The packer offers a beat whenever the skid register is empty, so that rpt_tready
  // reaches only the output and skid registers.
  assign can_load     = !skid_valid;
  assign out_full     = got[out_entry] == 4'hF;
  assign start_report = state == IDLE && head_valid && (!head_measured || measured_ready) && can_load;
  assign load_low     = state == LOW && out_full && can_load;
  assign load_high    = state == HIGH && can_load;
  assign out_last     = out_stream == head_desc[9:8] && out_word == 5'd31;
  assign fill_last    = fill_stream == head_desc[9:8] && fill_word == 5'd31;
  assign take_done    = start_report && head_measured;
  assign job_pop      = (start_report && !head_measured) || (load_high && out_last);
  assign beat_moves   = rpt_tvalid && rpt_tready;

  // bank reads into the fill buffer: chains 0 and 1 first, then 2 and 3
  // A buffer is filled only once its last word has left as beats.
  assign fill_open = fill_active && got[fill_entry] != 4'hF;
  assign requested = got[fill_entry] | (asked_entry == fill_entry ? asked : 4'd0);
  assign granted   = csi_read & csi_grant;
  assign fill_next = fill_open && (requested | granted) == 4'hF;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      csi_read[c] = fill_open && !requested[c] && (c < 2 || requested[1:0] == 2'b11);
    end
  end

  assign csi_parity = head_slot[0];
  assign csi_addr   = {head_slot[1], fill_stream, fill_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      sequence_number <= '0;
      asked           <= '0;
      got             <= '0;
      fill_active     <= 1'b0;
    end else begin
      asked <= granted;

      // capture the words read last cycle, and empty a buffer once its high beat left
      for (int e = 0; e < 2; e++) begin
        for (int c = 0; c < 4; c++) begin
          if (asked[c] && asked_entry == 1'(e)) begin
            got[e][c] <= 1'b1;
          end
        end
      end
      if (load_high) begin
        got[out_entry] <= '0;
      end

      if (start_report) begin
        sequence_number <= sequence_number + 16'd1;
        fill_active     <= head_measured;
      end else if (fill_next && fill_last) begin
        fill_active <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_report && head_measured) begin
            state <= LOW;
          end
        end
        LOW: begin
          if (load_low) begin
            state <= HIGH;
          end
        end
        default: begin
          if (load_high) begin
            state <= out_last ? IDLE : LOW;
          end
        end
      endcase
    end
  end

  // fill and output positions within the report
  always_ff @(posedge clk) begin
    asked_entry <= fill_entry;

    if (start_report) begin
      fill_entry  <= 1'b0;
      fill_stream <= 2'd0;
      fill_word   <= 5'd0;
    end else if (fill_next) begin
      fill_entry <= !fill_entry;
      fill_word  <= fill_word + 5'd1;
      if (fill_word == 5'd31) begin
        fill_stream <= fill_stream + 2'd1;
      end
    end

    if (start_report) begin
      out_entry  <= 1'b0;
      out_stream <= 2'd0;
      out_word   <= 5'd0;
    end else if (load_high) begin
      out_entry <= !out_entry;
      out_word  <= out_word + 5'd1;
      if (out_word == 5'd31) begin
        out_stream <= out_stream + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (asked[c]) begin
        hold[asked_entry][c] <= csi_data[64*c +: 64];
      end
    end
  end

  // output beat, chosen from the state alone
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_release;

  assign beat_ready   = (state == IDLE && head_valid && (!head_measured || measured_ready)) ||
                        (state == LOW && out_full) || state == HIGH;
  assign beat_release = state == HIGH && out_last;

  always_comb begin
    case (state)
      IDLE: begin
        beat_data = {head_desc, sequence_number, 12'd0, head_scale, head_missing, 2'd0,
                     head_desc[9:8], head_status, head_desc[5:0]};
        beat_last = !head_measured;
      end
      LOW: begin
        beat_data = {hold[out_entry][3][31:0], hold[out_entry][2][31:0],
                     hold[out_entry][1][31:0], hold[out_entry][0][31:0]};
        beat_last = 1'b0;
      end
      default: begin
        beat_data = {hold[out_entry][3][63:32], hold[out_entry][2][63:32],
                     hold[out_entry][1][63:32], hold[out_entry][0][63:32]};
        beat_last = out_last;
      end
    endcase
  end

  // Output and skid registers. A beat offered while the output register is free goes
  // there, or to the output from the skid register when that holds one; a beat offered
  // while the output waits goes to the skid register, which stops the packer until the
  // output takes it. Beats leave in order, one a cycle while rpt_tready is 1.
  // Each beat carries its report's slot and whether it frees it, because the packer may
  // already have started the next report while a last beat waits.
  logic         out_free;
  logic         beat_push;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_release;
  logic [1:0]   skid_slot;
  logic         out_release;
  logic [1:0]   out_slot;

  assign out_free  = !rpt_tvalid || rpt_tready;
  assign beat_push = beat_ready && can_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      rpt_tvalid <= skid_valid || beat_push;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      rpt_tdata <= skid_data;
    end else if (out_free && beat_push) begin
      rpt_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && beat_push) begin
      skid_data    <= beat_data;
      skid_last    <= beat_last;
      skid_release <= beat_release;
      skid_slot    <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_slot <= skid_slot;
    end else if (out_free && beat_push) begin
      out_slot <= head_slot;
    end
  end

  // tlast and the release flag are control bits, so they are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_tlast   <= 1'b0;
      out_release <= 1'b0;
    end else if (out_free && skid_valid) begin
      rpt_tlast   <= skid_last;
      out_release <= skid_release;
    end else if (out_free && beat_push) begin
      rpt_tlast   <= beat_last;
      out_release <= beat_release;
    end
  end

  // report completion, and slot release by the beat that carries the flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_done <= 1'b0;
      slot_busy   <= '0;
    end else begin
      report_done <= beat_moves && rpt_tlast;
      for (int z = 0; z < 4; z++) begin
        if (slot_alloc && slot_alloc_index == 2'(z)) begin
          slot_busy[z] <= 1'b1;
        end else if (beat_moves && out_release && out_slot == 2'(z)) begin
          slot_busy[z] <= 1'b0;
        end
      end
    end
  end

endmodule
