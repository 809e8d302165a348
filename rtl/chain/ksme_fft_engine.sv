// Radix-4 inverse transform engine

module ksme_fft_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                busy,

  input  logic                pass_start,
  input  logic [1:0]          stream,
  input  logic [7:0]          first_shift,

  input  logic                seq_valid,
  input  logic [2:0]          seq_stage,
  input  logic [7:0]          seq_index,
  input  logic [511:0]        ltf_data,
  input  logic [95:0]         twiddle,

  input  logic [3:0]          tap_ren,
  input  logic [3:0][6:0]     tap_raddr,
  output logic [3:0][63:0]    bank_data,

  output logic                edge_valid,
  output logic [2:0]          edge_stage,
  output logic [7:0]          edge_index,
  output logic                out_valid,
  output logic [2:0]          out_stage,
  output logic                out_last,
  output logic [3:0][31:0]    out_point,
  output logic [4:0]          block_exp
);

  localparam int DEPTH = 11;

  // point m of butterfly t in stage s, with digit m inserted at digit 4 - s
  function automatic logic [9:0] point_index(input logic [2:0] stage, input logic [7:0] index, input logic [1:0] m);
    case (stage)
      3'd0:    point_index = {m, index};
      3'd1:    point_index = {index[7:6], m, index[5:0]};
      3'd2:    point_index = {index[7:4], m, index[3:0]};
      3'd3:    point_index = {index[7:2], m, index[1:0]};
      default: point_index = {index, m};
    endcase
  endfunction

  // bank of point 0, the digit sum modulo 4
  function automatic logic [1:0] base_bank(input logic [7:0] index);
    base_bank = index[1:0] + index[3:2] + index[5:4] + index[7:6];
  endfunction

  logic                      gclk;

  logic [DEPTH:1]            pipe_valid;
  logic [2:0]                pipe_stage [DEPTH:1];
  logic [7:0]                pipe_index [DEPTH:1];

  logic [3:0]                read_en;
  logic [3:0][6:0]           read_addr;
  logic [3:0]                bank_ren;
  logic [3:0][6:0]           bank_raddr;
  logic [3:0][63:0]          bank_rdata;

  logic [1:0]                select_base;
  logic [3:0]                select_half;
  logic [3:0][31:0]          point_in;

  logic [3:0][16:0]          sum_re;
  logic [3:0][16:0]          sum_im;
  logic signed [3:0][18:0]   fly_re;
  logic signed [3:0][18:0]   fly_im;

  logic signed [18:0]        direct_re [10:7];
  logic signed [18:0]        direct_im [10:7];
  logic signed [3:0][18:0]   product_re;
  logic signed [3:0][18:0]   product_im;

  logic [1:0]                shift_stage [5];
  logic [4:0]                shift_ready;
  logic [1:0]                shift_select;
  logic signed [3:0][15:0]   rounded_re;
  logic signed [3:0][15:0]   rounded_im;

  logic [14:12]              magnitude_acc;
  logic [14:12]              magnitude_all;
  logic [14:12]              stage_magnitude;
  logic                      stage_done;
  logic [2:0]                stage_done_id;
  logic [1:0]                next_shift;

  logic [3:0]                write_en;
  logic [3:0][6:0]           write_addr;
  logic [3:0][31:0]          write_point;
  logic [3:0]                write_half;

  // gate the datapath clock while the engine is idle
  ksme_clock_gate u_gate (
    .clk     (clk),
    .en      (busy || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // carry the butterfly through the pipeline
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], seq_valid};
    end
  end

  always_ff @(posedge gclk) begin
    pipe_stage[1] <= seq_stage;
    pipe_index[1] <= seq_index;
    for (int k = 2; k <= DEPTH; k++) begin
      pipe_stage[k] <= pipe_stage[k-1];
      pipe_index[k] <= pipe_index[k-1];
    end
  end

  // read the four points, one per bank
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_en <= '0;
    end else begin
      read_en <= {4{seq_valid && seq_stage != 3'd0}};
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      logic [9:0] point;
      point        = point_index(seq_stage, seq_index, 2'(b) - base_bank(seq_index));
      read_addr[b] <= point[9:3];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ren[b]   = read_en[b] || tap_ren[b];
      bank_raddr[b] = tap_ren[b] ? tap_raddr[b] : read_addr[b];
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

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ksme_regfile_128x64 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .ren     (bank_ren[b]),
      .raddr   (bank_raddr[b]),
      .rdata   (bank_rdata[b]),
      .wen     (write_en[b]),
      .waddr   (write_addr[b]),
      .wdata   ({write_point[b], write_point[b]}),
      .wmask   ({{32{write_half[b]}}, {32{!write_half[b]}}})
    );

    // the design never reads a word in the cycle it is written
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(bank_ren[b] && write_en[b] && bank_raddr[b] == write_addr[b]));
  end

  always_ff @(posedge gclk) begin
    bank_data <= bank_rdata;
  end

  // find the bank and half of each point
  always_ff @(posedge gclk) begin
    select_base <= base_bank(pipe_index[2]);
    for (int m = 0; m < 4; m++) begin
      logic [9:0] point;
      point          = point_index(pipe_stage[2], pipe_index[2], 2'(m));
      select_half[m] <= point[2];
    end
  end

  // take stage 0 from the LTF store and later stages from the banks
  always_ff @(posedge gclk) begin
    for (int m = 0; m < 4; m++) begin
      logic [63:0] word;
      word = bank_data[2'(m) + select_base];
      if (pipe_stage[3] == 3'd0) begin
        point_in[m] <= ltf_data[128*m + 32*stream +: 32];
      end else begin
        point_in[m] <= select_half[m] ? word[63:32] : word[31:0];
      end
    end
  end

  // form the first butterfly level
  always_ff @(posedge gclk) begin
    sum_re[0] <= 17'($signed(point_in[0][15:0]))  + 17'($signed(point_in[2][15:0]));
    sum_im[0] <= 17'($signed(point_in[0][31:16])) + 17'($signed(point_in[2][31:16]));
    sum_re[1] <= 17'($signed(point_in[0][15:0]))  - 17'($signed(point_in[2][15:0]));
    sum_im[1] <= 17'($signed(point_in[0][31:16])) - 17'($signed(point_in[2][31:16]));
    sum_re[2] <= 17'($signed(point_in[1][15:0]))  + 17'($signed(point_in[3][15:0]));
    sum_im[2] <= 17'($signed(point_in[1][31:16])) + 17'($signed(point_in[3][31:16]));
    sum_re[3] <= 17'($signed(point_in[3][31:16])) - 17'($signed(point_in[1][31:16]));
    sum_im[3] <= 17'($signed(point_in[1][15:0]))  - 17'($signed(point_in[3][15:0]));
  end

  // form the second butterfly level
  always_ff @(posedge gclk) begin
    fly_re[0] <= 19'($signed(sum_re[0])) + 19'($signed(sum_re[2]));
    fly_im[0] <= 19'($signed(sum_im[0])) + 19'($signed(sum_im[2]));
    fly_re[1] <= 19'($signed(sum_re[1])) + 19'($signed(sum_re[3]));
    fly_im[1] <= 19'($signed(sum_im[1])) + 19'($signed(sum_im[3]));
    fly_re[2] <= 19'($signed(sum_re[0])) - 19'($signed(sum_re[2]));
    fly_im[2] <= 19'($signed(sum_im[0])) - 19'($signed(sum_im[2]));
    fly_re[3] <= 19'($signed(sum_re[1])) - 19'($signed(sum_re[3]));
    fly_im[3] <= 19'($signed(sum_im[1])) - 19'($signed(sum_im[3]));
  end

  // twiddle outputs 1 to 3 while output 0 waits alongside
  always_ff @(posedge gclk) begin
    direct_re[7] <= fly_re[0];
    direct_im[7] <= fly_im[0];
    for (int k = 8; k <= 10; k++) begin
      direct_re[k] <= direct_re[k-1];
      direct_im[k] <= direct_im[k-1];
    end
  end

  assign product_re[0] = direct_re[10];
  assign product_im[0] = direct_im[10];

  for (genvar m = 1; m < 4; m++) begin : g_twiddle
    ksme_cmult u_cmult (
      .clk  (gclk),
      .y_re (fly_re[m]),
      .y_im (fly_im[m]),
      .w_re (twiddle[32*(m-1) +: 16]),
      .w_im (twiddle[32*(m-1) + 16 +: 16]),
      .p_re (product_re[m]),
      .p_im (product_im[m])
    );
  end

  // pick the block shift of the stage ahead of the shifter
  always_ff @(posedge gclk) begin
    case (pipe_stage[9])
      3'd0:    shift_select <= shift_stage[0];
      3'd1:    shift_select <= shift_stage[1];
      3'd2:    shift_select <= shift_stage[2];
      3'd3:    shift_select <= shift_stage[3];
      default: shift_select <= shift_stage[4];
    endcase
  end

  // the shift decision must be ready before the stage's first output
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pipe_valid[9] |-> shift_ready[pipe_stage[9]]);

  for (genvar m = 0; m < 4; m++) begin : g_round
    ksme_round_shift u_round_re (
      .value  (20'($signed(product_re[m]))),
      .shift  ({2'b00, shift_select}),
      .result (rounded_re[m])
    );

    ksme_round_shift u_round_im (
      .value  (20'($signed(product_im[m]))),
      .shift  ({2'b00, shift_select}),
      .result (rounded_im[m])
    );
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 4; m++) begin
      out_point[m] <= {rounded_im[m], rounded_re[m]};
    end
  end

  assign edge_valid = pipe_valid[10];
  assign edge_stage = pipe_stage[10];
  assign edge_index = pipe_index[10];
  assign out_valid  = pipe_valid[11];
  assign out_stage  = pipe_stage[11];
  assign out_last   = pipe_valid[11] && pipe_index[11] == 8'd255;

  // write the outputs back in place
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      write_en <= {4{pipe_valid[11]}};
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] m;
      logic [9:0] point;
      m             = 2'(b) - base_bank(pipe_index[11]);
      point         = point_index(pipe_stage[11], pipe_index[11], m);
      write_addr[b]  <= point[9:3];
      write_point[b] <= out_point[m];
      write_half[b]  <= point[2];
    end
  end

  // gather bits 14 to 12 of each stage's largest magnitude
  always_comb begin
    magnitude_all = magnitude_acc;
    for (int m = 0; m < 4; m++) begin
      logic [15:0] value_re;
      logic [15:0] value_im;
      logic [15:0] size_re;
      logic [15:0] size_im;
      value_re      = out_point[m][15:0];
      value_im      = out_point[m][31:16];
      size_re       = value_re[15] ? -value_re : value_re;
      size_im       = value_im[15] ? -value_im : value_im;
      magnitude_all = magnitude_all | size_re[14:12] | size_im[14:12];
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      magnitude_acc <= '0;
    end else if (out_valid) begin
      magnitude_acc <= out_last ? '0 : magnitude_all;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_done <= 1'b0;
    end else begin
      stage_done <= out_last;
    end
  end

  always_ff @(posedge gclk) begin
    stage_magnitude <= magnitude_all;
    stage_done_id   <= out_stage;
  end

  ksme_block_shift u_next_shift (
    .magnitude (stage_magnitude),
    .shift     (next_shift)
  );

  // record the shift of each stage
  always_ff @(posedge gclk) begin
    if (!rst_n || pass_start) begin
      shift_ready <= '0;
    end else begin
      if (pipe_valid[3] && pipe_stage[3] == 3'd0 && pipe_index[3] == 8'd0) begin
        shift_ready[0] <= 1'b1;
      end
      if (stage_done && stage_done_id != 3'd4) begin
        shift_ready[stage_done_id + 3'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pipe_valid[3] && pipe_stage[3] == 3'd0 && pipe_index[3] == 8'd0) begin
      shift_stage[0] <= first_shift[2*stream +: 2];
    end
    if (stage_done && stage_done_id != 3'd4) begin
      shift_stage[stage_done_id + 3'd1] <= next_shift;
    end
  end

  always_ff @(posedge gclk) begin
    block_exp <= 5'(shift_stage[0]) + 5'(shift_stage[1]) + 5'(shift_stage[2]) + 5'(shift_stage[3]) + 5'(shift_stage[4]);
  end

endmodule
