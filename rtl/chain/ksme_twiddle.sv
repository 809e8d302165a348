// Twiddle table and fill sequencer

module ksme_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [95:0] twiddle,
  output logic        ready
);

  logic         fill_active;
  logic [7:0]   fill_k;
  logic [1:0]   fill_m;

  logic         f1_valid;
  logic [1:0]   f1_m;
  logic [7:0]   f1_k;
  logic [1:0]   f1_quadrant;
  logic [8:0]   f1_cos_index;
  logic [8:0]   f1_sin_index;

  logic         f2_valid;
  logic [1:0]   f2_m;
  logic [7:0]   f2_k;
  logic [1:0]   f2_quadrant;
  logic [14:0]  f2_cos;
  logic [14:0]  f2_sin;

  logic [63:0]  word_low;
  logic         write_en;
  logic [7:0]   write_addr;
  logic [95:0]  write_word;

  logic [9:0]   exponent;
  logic [15:0]  cos_signed;
  logic [15:0]  sin_signed;
  logic [31:0]  factor;

  logic [14:0]  rom_cos;
  logic [14:0]  rom_sin;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;

  // step through k and the three powers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b1;
      fill_k      <= '0;
      fill_m      <= '0;
    end else if (fill_active) begin
      if (fill_m == 2'd2) begin
        fill_m <= '0;
        fill_k <= fill_k + 8'd1;
        if (fill_k == 8'd255) begin
          fill_active <= 1'b0;
        end
      end else begin
        fill_m <= fill_m + 2'd1;
      end
    end
  end

  // split the exponent (m + 1) k into quadrant and offset
  always_comb begin
    case (fill_m)
      2'd0:    exponent = {2'b00, fill_k};
      2'd1:    exponent = {1'b0, fill_k, 1'b0};
      default: exponent = {1'b0, fill_k, 1'b0} + {2'b00, fill_k};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= fill_active;
    end
  end

  always_ff @(posedge clk) begin
    f1_m         <= fill_m;
    f1_k         <= fill_k;
    f1_quadrant  <= exponent[9:8];
    f1_cos_index <= {1'b0, exponent[7:0]};
    f1_sin_index <= 9'd256 - {1'b0, exponent[7:0]};
  end

  // look up both quarter-wave values
  ksme_cos_rom u_rom_cos (
    .index (f1_cos_index),
    .value (rom_cos)
  );

  ksme_cos_rom u_rom_sin (
    .index (f1_sin_index),
    .value (rom_sin)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_m        <= f1_m;
    f2_k        <= f1_k;
    f2_quadrant <= f1_quadrant;
    f2_cos      <= rom_cos;
    f2_sin      <= rom_sin;
  end

  // fold the quadrant into signs
  always_comb begin
    case (f2_quadrant)
      2'd0: begin
        cos_signed = {1'b0, f2_cos};
        sin_signed = {1'b0, f2_sin};
      end
      2'd1: begin
        cos_signed = -{1'b0, f2_sin};
        sin_signed = {1'b0, f2_cos};
      end
      2'd2: begin
        cos_signed = -{1'b0, f2_cos};
        sin_signed = -{1'b0, f2_sin};
      end
      default: begin
        cos_signed = {1'b0, f2_sin};
        sin_signed = -{1'b0, f2_cos};
      end
    endcase
  end

  assign factor = {sin_signed, cos_signed};

  // collect the three factors of a word
  always_ff @(posedge clk) begin
    if (f2_valid && f2_m == 2'd0) begin
      word_low[31:0] <= factor;
    end
    if (f2_valid && f2_m == 2'd1) begin
      word_low[63:32] <= factor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= f2_valid && f2_m == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= f2_k;
    write_word <= {factor, word_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !fill_active && !f1_valid && !f2_valid && !write_en;
    end
  end

  // one port for the fill writes and the engine reads
  assign sram_ce   = write_en || rd_en;
  assign sram_we   = write_en;
  assign sram_addr = write_en ? write_addr : rd_addr;

  ksme_sram_256x128 u_table (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   ({32'd0, write_word}),
    .rdata   (sram_rdata)
  );

  always_ff @(posedge clk) begin
    twiddle <= sram_rdata[95:0];
  end

endmodule
