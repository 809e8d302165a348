// Schedule, descriptor issue and NDP window

module ksme_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic        run,
  input  logic [17:0] frame,

  // entry access, one byte at a time
  input  logic        entry_write,
  input  logic        entry_read,
  input  logic [5:0]  entry_index,
  input  logic [3:0]  entry_byte,
  input  logic [7:0]  entry_wdata,
  output logic        entry_rvalid,
  output logic [7:0]  entry_rdata,

  // descriptor port
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  // window
  output logic        window_open,
  input  logic        ndp_claim,
  input  logic        ndp_refuse,

  // report queue
  input  logic        report_done,
  output logic        header_push,
  output logic [1:0]  header_status,
  output logic        expire_event
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] STATUS_NO_NDP  = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // entries
  logic [63:0]       entry_enable;
  logic [63:0][1:0]  entry_resp;
  logic [63:0][17:0] entry_time;
  logic [63:0][15:0] entry_window;
  logic [63:0][31:0] entry_payload;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    ksme_schedule_entry u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (entry_write && entry_index == 6'(i)),
      .byte_index    (entry_byte),
      .wdata         (entry_wdata),
      .enable        (entry_enable[i]),
      .resp          (entry_resp[i]),
      .due_time      (entry_time[i]),
      .window_length (entry_window[i]),
      .payload       (entry_payload[i])
    );
  end

  // frame timer, split so that the upper part steps on a registered carry
  logic [5:0]  timer_low;
  logic [17:0] timer_high;
  logic        low_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      timer_low  <= '0;
      timer_high <= '0;
      low_at_end <= 1'b0;
    end else begin
      timer_low  <= timer_low + 6'd1;
      low_at_end <= timer_low == 6'd62;
      if (low_at_end) begin
        timer_high <= timer_high == frame ? 18'd0 : timer_high + 18'd1;
      end
    end
  end

  // due scan: entry timer_low is compared with timer_high
  logic [63:0] scan_select;
  logic [5:0]  scan_index_1;
  logic [17:0] scan_frame_1;
  logic        scan_valid_1;
  logic        scan_enable_2;
  logic [17:0] scan_time_2;
  logic [5:0]  scan_index_2;
  logic [17:0] scan_frame_2;
  logic        scan_valid_2;
  logic        due_3;
  logic [5:0]  due_index_3;
  logic        scan_enable_2_next;
  logic [17:0] scan_time_2_next;

  always_ff @(posedge clk) begin
    scan_select  <= 64'(1) << timer_low;
    scan_index_1 <= timer_low;
    scan_frame_1 <= timer_high;
    scan_index_2 <= scan_index_1;
    scan_frame_2 <= scan_frame_1;
    due_index_3  <= scan_index_2;
  end

  always_comb begin
    scan_enable_2_next = 1'b0;
    scan_time_2_next   = '0;
    for (int i = 0; i < 64; i++) begin
      scan_enable_2_next = scan_enable_2_next | (entry_enable[i] & scan_select[i]);
      scan_time_2_next   = scan_time_2_next | (entry_time[i] & {18{scan_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    scan_enable_2 <= scan_enable_2_next;
    scan_time_2   <= scan_time_2_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
      due_3        <= 1'b0;
    end else begin
      scan_valid_1 <= run;
      scan_valid_2 <= scan_valid_1 && run;
      due_3        <= scan_valid_2 && run && scan_enable_2 && scan_time_2 == scan_frame_2;
    end
  end

  // pending entries
  logic [63:0] pending;
  logic [63:0] pending_next;
  logic        issue;
  logic [5:0]  candidate;
  logic        pending_changed_1;
  logic        pending_changed_2;

  always_comb begin
    pending_next = pending;
    if (issue) begin
      pending_next[candidate] = 1'b0;
    end
    if (due_3) begin
      pending_next[due_index_3] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending           <= '0;
      pending_changed_1 <= 1'b0;
      pending_changed_2 <= 1'b0;
    end else begin
      pending           <= pending_next;
      pending_changed_1 <= pending_next != pending;
      pending_changed_2 <= pending_changed_1;
    end
  end

  // lowest pending entry, first within groups of eight
  logic [7:0]      group_any;
  logic [7:0][2:0] group_low;
  logic            candidate_valid;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_low[g] <= 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (pending[8*g + b]) begin
          group_low[g] <= 3'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any       <= '0;
      candidate_valid <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_any[g] <= |pending[8*g +: 8];
      end
      candidate_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= 6'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        candidate <= {3'(g), group_low[g]};
      end
    end
  end

  // Issue only when the candidate reflects the current pending bits, because the
  // encoder runs two cycles behind them.
  logic       issue_busy;
  logic [2:0] outstanding;
  logic       window_opening;

  assign issue = candidate_valid && !issue_busy && !window_open && !window_opening &&
                 !pending_changed_1 && !pending_changed_2 && outstanding != 3'(QUEUE_DEPTH);

  // shared entry read port, the descriptor fetch ahead of register reads
  logic        read_waiting;
  logic        port_take_read;
  logic [63:0] port_select;
  logic        port_valid_1;
  logic        port_owner_1;
  logic [5:0]  port_index_1;
  logic [3:0]  port_byte_1;
  logic        port_valid_2;
  logic        port_owner_2;
  logic [5:0]  port_index_2;
  logic [3:0]  port_byte_2;
  logic        port_enable;
  logic [1:0]  port_resp;
  logic [17:0] port_time;
  logic [15:0] port_window;
  logic [31:0] port_payload;
  logic [7:0]  read_byte;

  assign port_take_read = (entry_read || read_waiting) && !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      port_valid_1 <= 1'b0;
      port_valid_2 <= 1'b0;
    end else begin
      read_waiting <= (entry_read || read_waiting) && issue;
      port_valid_1 <= issue || port_take_read;
      port_valid_2 <= port_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    port_select  <= (issue || port_take_read) ? 64'(1) << (issue ? candidate : entry_index) : '0;
    port_owner_1 <= !issue;
    port_index_1 <= issue ? candidate : entry_index;
    port_byte_1  <= entry_byte;
    port_owner_2 <= port_owner_1;
    port_index_2 <= port_index_1;
    port_byte_2  <= port_byte_1;
  end

  always_ff @(posedge clk) begin
    port_enable  <= 1'b0;
    port_resp    <= '0;
    port_time    <= '0;
    port_window  <= '0;
    port_payload <= '0;
    for (int i = 0; i < 64; i++) begin
      if (port_select[i]) begin
        port_enable  <= entry_enable[i];
        port_resp    <= entry_resp[i];
        port_time    <= entry_time[i];
        port_window  <= entry_window[i];
        port_payload <= entry_payload[i];
      end
    end
  end

  always_comb begin
    case (port_byte_2)
      4'd0:    read_byte = {2'd0, port_resp, 3'd0, port_enable};
      4'd1:    read_byte = port_time[7:0];
      4'd2:    read_byte = port_time[15:8];
      4'd3:    read_byte = {6'd0, port_time[17:16]};
      4'd4:    read_byte = port_window[7:0];
      4'd5:    read_byte = port_window[15:8];
      4'd6:    read_byte = port_payload[7:0];
      4'd7:    read_byte = port_payload[15:8];
      4'd8:    read_byte = port_payload[23:16];
      4'd9:    read_byte = port_payload[31:24];
      default: read_byte = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    entry_rdata <= read_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_rvalid <= 1'b0;
    end else begin
      entry_rvalid <= port_valid_2 && port_owner_2;
    end
  end

  // descriptor
  logic fetch_done;

  assign fetch_done = port_valid_2 && !port_owner_2;

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      desc_data <= {port_payload, port_window, 6'd0, port_resp, 2'd0, port_index_2};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid  <= 1'b0;
      issue_busy  <= 1'b0;
      outstanding <= '0;
    end else begin
      if (fetch_done) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end

      if (issue) begin
        issue_busy <= 1'b1;
      end else if (desc_valid && desc_ready) begin
        issue_busy <= 1'b0;
      end

      outstanding <= outstanding + 3'(issue) - 3'(report_done);
    end
  end

  // window: opened by the MAC, closed by an NDP start or by running out
  logic [19:0] window_count;
  logic        window_expire;

  assign window_expire = window_open && !ndp_claim && !ndp_refuse && window_count <= 20'd1;

  // Open the window a cycle after the MAC takes the descriptor. The acceptance decides
  // a cycle after it samples a first tone, so a window opened at the transfer edge would
  // serve a tone sampled at that same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_opening <= 1'b0;
    end else begin
      window_opening <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open   <= 1'b0;
      header_push   <= 1'b0;
      header_status <= '0;
      expire_event  <= 1'b0;
    end else begin
      if (window_opening) begin
        window_open <= 1'b1;
      end else if (ndp_claim || ndp_refuse || window_expire) begin
        window_open <= 1'b0;
      end
      header_push   <= (window_open && ndp_refuse) || window_expire;
      header_status <= ndp_refuse ? STATUS_REFUSED : STATUS_NO_NDP;
      expire_event  <= window_expire;
    end
  end

  // Load the length while the window is closed, so that desc_ready only reaches the
  // window and valid bits. desc_data is held while it waits on the port.
  always_ff @(posedge clk) begin
    if (!window_open) begin
      window_count <= {desc_data[31:16], 4'd0};
    end else begin
      window_count <= window_count - 20'd1;
    end
  end

endmodule
