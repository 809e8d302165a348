// CSI store and crossbar

module ksme_csi_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tap writes from the partitions, chain c in slice c
  input  logic [3:0]   tap_valid,
  input  logic [35:0]  tap_addr,
  input  logic [255:0] tap_data,

  // packer reads of one slot; the address carries the slot's upper bit
  input  logic [3:0]   read,
  input  logic         read_parity,
  input  logic [7:0]   read_addr,
  output logic [3:0]   read_grant,
  output logic [255:0] read_data
);

  // tap write registers
  logic [3:0]       write_valid;
  logic [3:0][8:0]  write_addr;
  logic [3:0][63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (tap_valid[c]) begin
        write_addr[c] <= tap_addr[9*c +: 9];
        write_data[c] <= tap_data[64*c +: 64];
      end
    end
  end

  // banks 2c and 2c+1 belong to chain c, one per slot parity
  logic [3:0] read_bank;

  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic [1:0]       bank_write;
    logic [1:0]       bank_read;
    logic [1:0][63:0] bank_rdata;

    // the tap write wins and the packer read waits
    assign read_grant[c] = read[c] && !(write_valid[c] && write_addr[c][7] == read_parity);

    for (genvar p = 0; p < 2; p++) begin : g_bank
      assign bank_write[p] = write_valid[c] && write_addr[c][7] == 1'(p);
      assign bank_read[p]  = read[c] && read_parity == 1'(p);

      ksme_sram_256x64 u_bank (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (bank_write[p] || bank_read[p]),
        .we      (bank_write[p]),
        .addr    (bank_write[p] ? {write_addr[c][8], write_addr[c][6:0]} : read_addr),
        .wdata   (write_data[c]),
        .rdata   (bank_rdata[p])
      );
    end

    // remember which bank the packer read
    always_ff @(posedge clk) begin
      if (read[c]) begin
        read_bank[c] <= read_parity;
      end
    end

    assign read_data[64*c +: 64] = bank_rdata[read_bank[c]];
  end

endmodule
