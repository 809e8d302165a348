// Kithara-SME top level

module kithara_sme (
  input  logic         clk,
  input  logic         rst_n,

  // tones from the receiver's FFT
  input  logic [3:0]   tone_valid,
  input  logic [47:0]  tone_i,
  input  logic [47:0]  tone_q,
  input  logic [39:0]  tone_index,
  input  logic [7:0]   tone_ltf,

  // receive bus
  input  logic [519:0] rxbus_in,
  output logic [519:0] rxbus_out,

  // descriptors to the MAC
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // reports to the MAC
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // scan
  input  logic         scan_en,
  input  logic [77:0]  scan_in,
  output logic [77:0]  scan_out
);

  // resets, one synchronizer per domain
  logic       core_rst_n;
  logic       ring_reset_n;
  logic [3:0] partition_rst_n;

  ksme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_raw_n (rst_n),
    .rst_n     (core_rst_n)
  );

  ksme_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_raw_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // The partitions get the core reset one register later. The same register
  // drives tap_ready, which must be low while the top is in reset.
  always_ff @(posedge clk) begin
    partition_rst_n <= {4{core_rst_n}};
  end

  // receive bus
  ksme_rxbus u_rxbus (
    .clk     (clk),
    .bus_in  (rxbus_in),
    .bus_out (rxbus_out)
  );

  // register ring
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [7:0]  acc_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [7:0]  resp_rdata;

  ksme_ring u_ring (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata)
  );

  // core registers
  logic        run;
  logic [3:0]  chain_en;
  logic [8:0]  win_start;
  logic        sign_update;
  logic [17:0] frame;
  logic        partitions_ready;
  logic        ndp_receiving;
  logic        ndp_starting;
  logic        window_open;
  logic [3:0]  slot_busy;
  logic        skip_event;
  logic        expire_event;
  logic [3:0]  missing_event;
  logic        report_done;
  logic        sign_write;
  logic        sign_read;
  logic [7:0]  sign_byte;
  logic [7:0]  sign_wdata;
  logic        sign_rvalid;
  logic [7:0]  sign_rdata;
  logic        entry_write;
  logic        entry_read;
  logic [5:0]  entry_index;
  logic [3:0]  entry_byte;
  logic [7:0]  entry_wdata;
  logic        entry_rvalid;
  logic [7:0]  entry_rdata;

  ksme_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .resp_valid       (resp_valid),
    .resp_error       (resp_error),
    .resp_rdata       (resp_rdata),
    .run              (run),
    .chain_en         (chain_en),
    .win_start        (win_start),
    .sign_update      (sign_update),
    .frame            (frame),
    .partitions_ready (partitions_ready),
    .ndp_receiving    (ndp_receiving),
    .ndp_starting     (ndp_starting),
    .window_open      (window_open),
    .desc_valid       (desc_valid),
    .slot_busy        (slot_busy),
    .skip_event       (skip_event),
    .expire_event     (expire_event),
    .missing_event    (missing_event),
    .report_done      (report_done),
    .sign_write       (sign_write),
    .sign_read        (sign_read),
    .sign_byte        (sign_byte),
    .sign_wdata       (sign_wdata),
    .sign_rvalid      (sign_rvalid),
    .sign_rdata       (sign_rdata),
    .entry_write      (entry_write),
    .entry_read       (entry_read),
    .entry_index      (entry_index),
    .entry_byte       (entry_byte),
    .entry_wdata      (entry_wdata),
    .entry_rvalid     (entry_rvalid),
    .entry_rdata      (entry_rdata)
  );

  // schedule and descriptors
  logic       ndp_claim;
  logic       ndp_refuse;
  logic       header_push;
  logic [1:0] header_status;

  ksme_schedule u_schedule (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .frame         (frame),
    .entry_write   (entry_write),
    .entry_read    (entry_read),
    .entry_index   (entry_index),
    .entry_byte    (entry_byte),
    .entry_wdata   (entry_wdata),
    .entry_rvalid  (entry_rvalid),
    .entry_rdata   (entry_rdata),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .window_open   (window_open),
    .ndp_claim     (ndp_claim),
    .ndp_refuse    (ndp_refuse),
    .report_done   (report_done),
    .header_push   (header_push),
    .header_status (header_status),
    .expire_event  (expire_event)
  );

  // tones, NDP tracking and acceptance
  logic [3:0]       stat_ready;
  logic [3:0]       stat_ltf_busy;
  logic [3:0]       stat_done;
  logic [3:0][19:0] stat_cscale;
  logic             slot_alloc;
  logic [1:0]       slot_alloc_index;
  logic             ndp_push;
  logic [1:0]       ndp_slot;
  logic [3:0]       ndp_missing;
  logic [63:0]      ndp_desc;
  logic [3:0]       part_tone_valid;
  logic [51:0]      part_tone_i;
  logic [51:0]      part_tone_q;
  logic [39:0]      part_tone_index;
  logic [7:0]       part_tone_ltf;
  logic [35:0]      part_win_start;
  logic [3:0]       part_ndp_start;
  logic [7:0]       part_ndp_slot;
  logic [3:0]       part_ndp_abort;

  ksme_tone_dist u_tone_dist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tone_valid       (tone_valid),
    .tone_i           (tone_i),
    .tone_q           (tone_q),
    .tone_index       (tone_index),
    .tone_ltf         (tone_ltf),
    .chain_en         (chain_en),
    .win_start        (win_start),
    .sign_update      (sign_update),
    .sign_write       (sign_write),
    .sign_read        (sign_read),
    .sign_byte        (sign_byte),
    .sign_wdata       (sign_wdata),
    .sign_rvalid      (sign_rvalid),
    .sign_rdata       (sign_rdata),
    .stat_ready       (stat_ready),
    .stat_ltf_busy    (stat_ltf_busy),
    .partitions_ready (partitions_ready),
    .window_open      (window_open),
    .window_desc      (desc_data),
    .ndp_claim        (ndp_claim),
    .ndp_refuse       (ndp_refuse),
    .slot_busy        (slot_busy),
    .slot_alloc       (slot_alloc),
    .slot_alloc_index (slot_alloc_index),
    .job_push         (ndp_push),
    .job_slot         (ndp_slot),
    .job_missing      (ndp_missing),
    .job_desc         (ndp_desc),
    .ndp_receiving    (ndp_receiving),
    .ndp_starting     (ndp_starting),
    .skip_event       (skip_event),
    .missing_event    (missing_event),
    .part_tone_valid  (part_tone_valid),
    .part_tone_i      (part_tone_i),
    .part_tone_q      (part_tone_q),
    .part_tone_index  (part_tone_index),
    .part_tone_ltf    (part_tone_ltf),
    .part_win_start   (part_win_start),
    .part_ndp_start   (part_ndp_start),
    .part_ndp_slot    (part_ndp_slot),
    .part_ndp_abort   (part_ndp_abort)
  );

  // CSI store
  logic [3:0]   tap_valid;
  logic [35:0]  tap_addr;
  logic [255:0] tap_data;
  logic [3:0]   csi_read;
  logic         csi_parity;
  logic [7:0]   csi_addr;
  logic [3:0]   csi_grant;
  logic [255:0] csi_data;

  ksme_csi_store u_csi_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_addr    (tap_addr),
    .tap_data    (tap_data),
    .read        (csi_read),
    .read_parity (csi_parity),
    .read_addr   (csi_addr),
    .read_grant  (csi_grant),
    .read_data   (csi_data)
  );

  // reports
  ksme_packer u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stat_done        (stat_done),
    .stat_cscale      (stat_cscale[0]),
    .slot_alloc       (slot_alloc),
    .slot_alloc_index (slot_alloc_index),
    .slot_busy        (slot_busy),
    .ndp_push         (ndp_push),
    .ndp_slot         (ndp_slot),
    .ndp_missing      (ndp_missing),
    .ndp_desc         (ndp_desc),
    .header_push      (header_push),
    .header_status    (header_status),
    .header_desc      (desc_data),
    .csi_read         (csi_read),
    .csi_parity       (csi_parity),
    .csi_addr         (csi_addr),
    .csi_grant        (csi_grant),
    .csi_data         (csi_data),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tready       (rpt_tready),
    .rpt_tdata        (rpt_tdata),
    .rpt_tlast        (rpt_tlast),
    .report_done      (report_done)
  );

  // partitions, with the peak chain on plain wires from 0 to 2, 3, 1 and back to 0
  logic [3:0][43:0] peak_in;
  logic [3:0][43:0] peak_out;

  assign peak_in[2] = peak_out[0];
  assign peak_in[3] = peak_out[2];
  assign peak_in[1] = peak_out[3];
  assign peak_in[0] = peak_out[1];

  ksme_chain u_chain0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .tone_valid    (part_tone_valid[0]),
    .tone_i        (part_tone_i[12:0]),
    .tone_q        (part_tone_q[12:0]),
    .tone_index    (part_tone_index[9:0]),
    .tone_ltf      (part_tone_ltf[1:0]),
    .cfg_win_start (part_win_start[8:0]),
    .cfg_chain     (2'd0),
    .ndp_start     (part_ndp_start[0]),
    .ndp_slot      (part_ndp_slot[1:0]),
    .ndp_abort     (part_ndp_abort[0]),
    .tap_valid     (tap_valid[0]),
    .tap_ready     (partition_rst_n[0]),
    .tap_addr      (tap_addr[8:0]),
    .tap_data      (tap_data[63:0]),
    .peak_in_data  (peak_in[0]),
    .peak_out_data (peak_out[0]),
    .stat_ready    (stat_ready[0]),
    .stat_ltf_busy (stat_ltf_busy[0]),
    .stat_done     (stat_done[0]),
    .stat_cscale   (stat_cscale[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0])
  );

  ksme_chain u_chain1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .tone_valid    (part_tone_valid[1]),
    .tone_i        (part_tone_i[25:13]),
    .tone_q        (part_tone_q[25:13]),
    .tone_index    (part_tone_index[19:10]),
    .tone_ltf      (part_tone_ltf[3:2]),
    .cfg_win_start (part_win_start[17:9]),
    .cfg_chain     (2'd1),
    .ndp_start     (part_ndp_start[1]),
    .ndp_slot      (part_ndp_slot[3:2]),
    .ndp_abort     (part_ndp_abort[1]),
    .tap_valid     (tap_valid[1]),
    .tap_ready     (partition_rst_n[1]),
    .tap_addr      (tap_addr[17:9]),
    .tap_data      (tap_data[127:64]),
    .peak_in_data  (peak_in[1]),
    .peak_out_data (peak_out[1]),
    .stat_ready    (stat_ready[1]),
    .stat_ltf_busy (stat_ltf_busy[1]),
    .stat_done     (stat_done[1]),
    .stat_cscale   (stat_cscale[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16])
  );

  ksme_chain u_chain2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .tone_valid    (part_tone_valid[2]),
    .tone_i        (part_tone_i[38:26]),
    .tone_q        (part_tone_q[38:26]),
    .tone_index    (part_tone_index[29:20]),
    .tone_ltf      (part_tone_ltf[5:4]),
    .cfg_win_start (part_win_start[26:18]),
    .cfg_chain     (2'd2),
    .ndp_start     (part_ndp_start[2]),
    .ndp_slot      (part_ndp_slot[5:4]),
    .ndp_abort     (part_ndp_abort[2]),
    .tap_valid     (tap_valid[2]),
    .tap_ready     (partition_rst_n[2]),
    .tap_addr      (tap_addr[26:18]),
    .tap_data      (tap_data[191:128]),
    .peak_in_data  (peak_in[2]),
    .peak_out_data (peak_out[2]),
    .stat_ready    (stat_ready[2]),
    .stat_ltf_busy (stat_ltf_busy[2]),
    .stat_done     (stat_done[2]),
    .stat_cscale   (stat_cscale[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32])
  );

  ksme_chain u_chain3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .tone_valid    (part_tone_valid[3]),
    .tone_i        (part_tone_i[51:39]),
    .tone_q        (part_tone_q[51:39]),
    .tone_index    (part_tone_index[39:30]),
    .tone_ltf      (part_tone_ltf[7:6]),
    .cfg_win_start (part_win_start[35:27]),
    .cfg_chain     (2'd3),
    .ndp_start     (part_ndp_start[3]),
    .ndp_slot      (part_ndp_slot[7:6]),
    .ndp_abort     (part_ndp_abort[3]),
    .tap_valid     (tap_valid[3]),
    .tap_ready     (partition_rst_n[3]),
    .tap_addr      (tap_addr[35:27]),
    .tap_data      (tap_data[255:192]),
    .peak_in_data  (peak_in[3]),
    .peak_out_data (peak_out[3]),
    .stat_ready    (stat_ready[3]),
    .stat_ltf_busy (stat_ltf_busy[3]),
    .stat_done     (stat_done[3]),
    .stat_cscale   (stat_cscale[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48])
  );

  // the flow stitches the top's own scan chains
  assign scan_out[77:64] = '0;

  // Check the bound on the peak chain. Once any lane register shows a full mask for a
  // tag, every node's register of that lane must show it within six cycles, which is
  // seven cycles after the last mask bit was merged.
  // The check judges only once the partitions have seen their reset, since before that
  // their registers hold start values that mean nothing. Only the check reads this flag.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (partition_rst_n != 4'hF) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_peak_check
    for (genvar tag = 0; tag < 4; tag++) begin : g_tag
      logic [3:0] full;
      logic       any_full;

      for (genvar node = 0; node < 4; node++) begin : g_full
        assign full[node] = peak_out[node][22*lane+21 -: 6] == {2'(tag), 4'b1111};
      end

      assign any_full = |full;

      for (genvar node = 0; node < 4; node++) begin : g_node
        assert property (@(posedge clk) disable iff (partition_rst_n[node] !== 1'b1 || !checks_armed)
          ($past(any_full, 6) && !$past(any_full, 7)) |->
            (full[node] || $past(full[node], 1) || $past(full[node], 2) || $past(full[node], 3) ||
             $past(full[node], 4) || $past(full[node], 5) || $past(full[node], 6)));
      end
    end
  end

endmodule
