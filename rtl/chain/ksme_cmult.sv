// Three-multiplier complex product with twiddle rounding

module ksme_cmult (
  input  logic               clk,
  input  logic signed [18:0] y_re,
  input  logic signed [18:0] y_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic signed [18:0] p_re,
  output logic signed [18:0] p_im
);

  logic signed [19:0] pre_sum;
  logic signed [16:0] pre_diff;
  logic signed [16:0] pre_add;
  logic signed [18:0] pre_re;
  logic signed [18:0] pre_im;
  logic signed [15:0] pre_c;

  logic signed [26:0] part_common [2];
  logic signed [26:0] part_re [2];
  logic signed [26:0] part_im [2];
  logic signed [20:0] high_common;
  logic signed [20:0] high_re;
  logic signed [20:0] high_im;

  logic signed [32:0] product_common;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // form the pre-additions
  always_ff @(posedge clk) begin
    pre_sum  <= 20'(y_re) + 20'(y_im);
    pre_diff <= 17'(w_im) - 17'(w_re);
    pre_add  <= 17'(w_re) + 17'(w_im);
    pre_re   <= y_re;
    pre_im   <= y_im;
    pre_c    <= w_re;
  end

  // Multiply by three slices of the twiddle term. Only bits below 2^33 reach the
  // rounded product, so the top slice, shifted by 12, is kept to 21 bits.
  always_ff @(posedge clk) begin
    part_common[0] <= pre_sum * $signed({1'b0, pre_c[5:0]});
    part_common[1] <= pre_sum * $signed({1'b0, pre_c[11:6]});
    high_common    <= pre_sum * $signed(pre_c[15:12]);
    part_re[0]     <= pre_re * $signed({1'b0, pre_diff[5:0]});
    part_re[1]     <= pre_re * $signed({1'b0, pre_diff[11:6]});
    high_re        <= pre_re * $signed(pre_diff[16:12]);
    part_im[0]     <= pre_im * $signed({1'b0, pre_add[5:0]});
    part_im[1]     <= pre_im * $signed({1'b0, pre_add[11:6]});
    high_im        <= pre_im * $signed(pre_add[16:12]);
  end

  // add the slices
  always_ff @(posedge clk) begin
    product_common <= (33'(high_common) <<< 12) + (33'(part_common[1]) <<< 6) + 33'(part_common[0]);
    product_re     <= (33'(high_re) <<< 12) + (33'(part_re[1]) <<< 6) + 33'(part_re[0]);
    product_im     <= (33'(high_im) <<< 12) + (33'(part_im[1]) <<< 6) + 33'(part_im[0]);
  end

  // combine and round at 2^14
  assign sum_re = product_common - product_im + 33'sd8192;
  assign sum_im = product_common + product_re + 33'sd8192;

  always_ff @(posedge clk) begin
    p_re <= sum_re[32:14];
    p_im <= sum_im[32:14];
  end

endmodule
