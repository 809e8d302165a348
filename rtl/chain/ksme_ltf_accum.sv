// LTF store and stream accumulator

module ksme_ltf_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         receiving,

  input  logic         tone_valid,
  input  logic [12:0]  tone_i,
  input  logic [12:0]  tone_q,
  input  logic [9:0]   tone_index,
  input  logic [1:0]   tone_ltf,
  output logic         last_tone,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [511:0] rd_data,

  output logic [7:0]   first_shift
);

  // stream sign of each LTF, row s of the P-matrix, bit 1 for -1
  localparam logic [3:0] NEGATE [4] = '{4'b0010, 4'b0100, 4'b1000, 4'b0001};

  logic               tone1_valid;
  logic [12:0]        tone1_i;
  logic [12:0]        tone1_q;
  logic [9:0]         tone1_index;
  logic [1:0]         tone1_ltf;

  logic               tone2_valid;
  logic [13:0]        tone2_i;
  logic [13:0]        tone2_q;
  logic [13:0]        tone2_i_neg;
  logic [13:0]        tone2_q_neg;
  logic [9:0]         tone2_index;
  logic [1:0]         tone2_ltf;

  logic               tone3_valid;
  logic [13:0]        tone3_i;
  logic [13:0]        tone3_q;
  logic [13:0]        tone3_i_neg;
  logic [13:0]        tone3_q_neg;
  logic [9:0]         tone3_index;
  logic [1:0]         tone3_ltf;

  logic               tone4_valid;
  logic [9:0]         tone4_index;
  logic [1:0]         tone4_ltf;
  logic [127:0]       tone4_word;

  logic               tone5_valid;
  logic               tone5_first;
  logic [3:0][14:12]  tone5_magnitude;

  logic [3:0][14:12]  magnitude_or;

  logic [127:0]       old_word;
  logic [127:0]       new_word;
  logic [3:0][14:12]  word_magnitude;

  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [3:0][7:0]    bank_addr;
  logic [3:0][127:0]  bank_rdata;

  // register the tone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone1_valid <= 1'b0;
    end else begin
      tone1_valid <= tone_valid && receiving;
    end
  end

  always_ff @(posedge clk) begin
    tone1_i     <= tone_i;
    tone1_q     <= tone_q;
    tone1_index <= tone_index;
    tone1_ltf   <= tone_ltf;
  end

  assign last_tone = tone1_valid && tone1_ltf == 2'd3 && tone1_index == 10'd1023;

  // form both signs of the tone while the word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone2_valid <= 1'b0;
    end else begin
      tone2_valid <= tone1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone2_i     <= {tone1_i[12], tone1_i};
    tone2_q     <= {tone1_q[12], tone1_q};
    tone2_i_neg <= -{tone1_i[12], tone1_i};
    tone2_q_neg <= -{tone1_q[12], tone1_q};
    tone2_index <= tone1_index;
    tone2_ltf   <= tone1_ltf;
  end

  // wait for the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone3_valid <= 1'b0;
    end else begin
      tone3_valid <= tone2_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone3_i     <= tone2_i;
    tone3_q     <= tone2_q;
    tone3_i_neg <= tone2_i_neg;
    tone3_q_neg <= tone2_q_neg;
    tone3_index <= tone2_index;
    tone3_ltf   <= tone2_ltf;
  end

  // add the signed tone to each stream, LTF 0 overwrites
  assign old_word = tone3_ltf == 2'd0 ? '0 : rd_data[tone3_index[9:8]*128 +: 128];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (NEGATE[s][tone3_ltf]) begin
        new_word[32*s +: 16]      = old_word[32*s +: 16] + {{2{tone3_i_neg[13]}}, tone3_i_neg};
        new_word[32*s + 16 +: 16] = old_word[32*s + 16 +: 16] + {{2{tone3_q_neg[13]}}, tone3_q_neg};
      end else begin
        new_word[32*s +: 16]      = old_word[32*s +: 16] + {{2{tone3_i[13]}}, tone3_i};
        new_word[32*s + 16 +: 16] = old_word[32*s + 16 +: 16] + {{2{tone3_q[13]}}, tone3_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone4_valid <= 1'b0;
    end else begin
      tone4_valid <= tone3_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone4_index <= tone3_index;
    tone4_ltf   <= tone3_ltf;
    tone4_word  <= new_word;
  end

  // track bits 14 to 12 of the largest magnitude of each stream in LTF 3
  for (genvar s = 0; s < 4; s++) begin : g_magnitude
    logic [15:0] value_i;
    logic [15:0] value_q;
    logic [15:0] size_i;
    logic [15:0] size_q;
    assign value_i = tone4_word[32*s +: 16];
    assign value_q = tone4_word[32*s + 16 +: 16];
    assign size_i  = value_i[15] ? -value_i : value_i;
    assign size_q  = value_q[15] ? -value_q : value_q;
    assign word_magnitude[s] = size_i[14:12] | size_q[14:12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone5_valid <= 1'b0;
    end else begin
      tone5_valid <= tone4_valid && tone4_ltf == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    tone5_first     <= tone4_index == 10'd0;
    tone5_magnitude <= word_magnitude;
  end

  always_ff @(posedge clk) begin
    if (tone5_valid) begin
      for (int s = 0; s < 4; s++) begin
        magnitude_or[s] <= tone5_first ? tone5_magnitude[s] : magnitude_or[s] | tone5_magnitude[s];
      end
    end
  end

  // stage 0 block shift of each stream
  for (genvar s = 0; s < 4; s++) begin : g_shift
    logic [1:0] shift;

    ksme_block_shift u_shift (
      .magnitude (magnitude_or[s]),
      .shift     (shift)
    );

    always_ff @(posedge clk) begin
      first_shift[2*s +: 2] <= shift;
    end
  end

  // read for the tone and write three cycles later, or read for stage 0
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b]   = tone4_valid && tone4_index[9:8] == b[1:0];
      bank_ce[b]   = bank_we[b] || rd_en || (tone1_valid && tone1_index[9:8] == b[1:0]);
      bank_addr[b] = bank_we[b] ? tone4_index[7:0] : (rd_en ? rd_addr : tone1_index[7:0]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ksme_sram_256x128 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (tone4_word),
      .rdata   (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    rd_data <= bank_rdata;
  end

endmodule
