// Chain partition

module ksme_chain #(
  parameter int ENGINES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // tones after the HE-LTF sign
  input  logic                  tone_valid,
  input  logic [12:0]           tone_i,
  input  logic [12:0]           tone_q,
  input  logic [9:0]            tone_index,
  input  logic [1:0]            tone_ltf,

  // configuration
  input  logic [8:0]            cfg_win_start,
  input  logic [1:0]            cfg_chain,

  // NDP control
  input  logic                  ndp_start,
  input  logic [1:0]            ndp_slot,
  input  logic                  ndp_abort,

  // tap writes to the CSI store
  output logic                  tap_valid,
  input  logic                  tap_ready,
  output logic [8:0]            tap_addr,
  output logic [63:0]           tap_data,

  // peak chain
  input  logic [ENGINES*22-1:0] peak_in_data,
  output logic [ENGINES*22-1:0] peak_out_data,

  // status
  output logic                  stat_ready,
  output logic                  stat_ltf_busy,
  output logic                  stat_done,
  output logic [19:0]           stat_cscale,

  // scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic                              last_tone;
  logic                              receiving;
  logic                              table_ready;
  logic [511:0]                      ltf_data;
  logic [7:0]                        first_shift;
  logic [95:0]                       twiddle;

  logic                              seq_valid;
  logic [2:0]                        seq_stage;
  logic [7:0]                        seq_index;
  logic                              ltf_rd_en;
  logic [7:0]                        ltf_rd_addr;
  logic                              tw_rd_en;
  logic [7:0]                        tw_rd_addr;

  logic                              busy;
  logic                              pass_start;
  logic                              pass_missing;
  logic [1:0]                        pass_index;
  logic [1:0]                        slot;
  logic [8:0]                        win_start;
  logic [1:0]                        tag;
  logic [ENGINES-1:0]                lane_open;
  logic [ENGINES-1:0]                lane_close;
  logic [ENGINES-1:0][4:0]           lane_exp;
  logic                              taps_start;
  logic [ENGINES-1:0][3:0]           common_scale;
  logic                              taps_done;

  logic [ENGINES-1:0]                edge_valid;
  logic [ENGINES-1:0][2:0]           edge_stage;
  logic [ENGINES-1:0][7:0]           edge_index;
  logic [ENGINES-1:0]                out_valid;
  logic [ENGINES-1:0][2:0]           out_stage;
  logic [ENGINES-1:0]                out_last;
  logic [ENGINES-1:0][3:0][31:0]     out_point;
  logic [ENGINES-1:0][4:0]           block_exp;
  logic [ENGINES-1:0][15:0]          peak;
  logic [ENGINES-1:0]                peak_ready;
  logic [ENGINES-1:0][3:0]           tap_ren;
  logic [ENGINES-1:0][3:0][6:0]      tap_raddr;
  logic [ENGINES-1:0][3:0][63:0]     bank_data;

  logic [3:0]                        own_bit;

  // control
  ksme_chain_ctrl #(
    .ENGINES (ENGINES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .ndp_start     (ndp_start),
    .ndp_slot      (ndp_slot),
    .ndp_abort     (ndp_abort),
    .cfg_win_start (cfg_win_start),
    .last_tone     (last_tone),
    .receiving     (receiving),
    .table_ready   (table_ready),
    .seq_valid     (seq_valid),
    .seq_stage     (seq_stage),
    .seq_index     (seq_index),
    .ltf_rd_en     (ltf_rd_en),
    .ltf_rd_addr   (ltf_rd_addr),
    .tw_rd_en      (tw_rd_en),
    .tw_rd_addr    (tw_rd_addr),
    .busy          (busy),
    .pass_start    (pass_start),
    .pass_missing  (pass_missing),
    .pass_index    (pass_index),
    .slot          (slot),
    .win_start     (win_start),
    .tag           (tag),
    .lane_open     (lane_open),
    .lane_close    (lane_close),
    .lane_exp      (lane_exp),
    .taps_start    (taps_start),
    .common_scale  (common_scale),
    .taps_done     (taps_done),
    .stat_ready    (stat_ready),
    .stat_ltf_busy (stat_ltf_busy),
    .stat_done     (stat_done),
    .stat_cscale   (stat_cscale)
  );

  // LTF store
  ksme_ltf_accum u_ltf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .receiving   (receiving),
    .tone_valid  (tone_valid),
    .tone_i      (tone_i),
    .tone_q      (tone_q),
    .tone_index  (tone_index),
    .tone_ltf    (tone_ltf),
    .last_tone   (last_tone),
    .rd_en       (ltf_rd_en),
    .rd_addr     (ltf_rd_addr),
    .rd_data     (ltf_data),
    .first_shift (first_shift)
  );

  // twiddle table
  ksme_twiddle u_twiddle (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (tw_rd_en),
    .rd_addr (tw_rd_addr),
    .twiddle (twiddle),
    .ready   (table_ready)
  );

  // engines in lock-step
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ksme_fft_engine u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .busy        (busy),
      .pass_start  (pass_start),
      .stream      (2'(pass_index * ENGINES + e)),
      .first_shift (first_shift),
      .seq_valid   (seq_valid),
      .seq_stage   (seq_stage),
      .seq_index   (seq_index),
      .ltf_data    (ltf_data),
      .twiddle     (twiddle),
      .tap_ren     (tap_ren[e]),
      .tap_raddr   (tap_raddr[e]),
      .bank_data   (bank_data[e]),
      .edge_valid  (edge_valid[e]),
      .edge_stage  (edge_stage[e]),
      .edge_index  (edge_index[e]),
      .out_valid   (out_valid[e]),
      .out_stage   (out_stage[e]),
      .out_last    (out_last[e]),
      .out_point   (out_point[e]),
      .block_exp   (block_exp[e])
    );
  end

  // window peaks and tap writes
  ksme_tap_extract #(
    .ENGINES (ENGINES)
  ) u_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_start    (win_start),
    .pass_start   (pass_start),
    .missing      (pass_missing),
    .edge_valid   (edge_valid),
    .edge_stage   (edge_stage),
    .edge_index   (edge_index),
    .out_valid    (out_valid),
    .out_stage    (out_stage),
    .out_last     (out_last),
    .out_point    (out_point),
    .block_exp    (block_exp),
    .peak         (peak),
    .peak_ready   (peak_ready),
    .taps_start   (taps_start),
    .common_scale (common_scale),
    .slot         (slot),
    .pass_index   (pass_index),
    .tap_ren      (tap_ren),
    .tap_raddr    (tap_raddr),
    .bank_data    (bank_data),
    .taps_done    (taps_done),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data)
  );

  // peak chain, one node per lane
  always_ff @(posedge clk) begin
    own_bit <= 4'b0001 << cfg_chain;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_node
    ksme_peak_node u_node (
      .clk      (clk),
      .rst_n    (rst_n),
      .own_bit  (own_bit),
      .tag      (tag),
      .open     (lane_open[e]),
      .ready    (peak_ready[e]),
      .peak     (peak[e]),
      .word_in  (peak_in_data[22*e +: 22]),
      .word_out (peak_out_data[22*e +: 22]),
      .close    (lane_close[e]),
      .exponent (lane_exp[e])
    );
  end

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

endmodule
