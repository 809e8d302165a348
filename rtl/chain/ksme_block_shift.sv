// Block shift from a magnitude

module ksme_block_shift (
  input  logic [14:12] magnitude,
  output logic [1:0]   shift
);

  // Keep the largest value below 2^12. Only bits 14 to 12 decide, since no stage
  // output reaches 2^15 (at most 23,170) and an LTF-3 sum is at most 16,384.
  always_comb begin
    if (magnitude[14]) begin
      shift = 2'd3;
    end else if (magnitude[13]) begin
      shift = 2'd2;
    end else if (magnitude[12]) begin
      shift = 2'd1;
    end else begin
      shift = 2'd0;
    end
  end

endmodule
