// Counter read patch

module ksme_regs_read_patch (
  input  logic [7:0]  old_next,
  input  logic        count_read_n,
  input  logic [2:0]  count_addr_n,
  input  logic [3:0]  held_low_n,
  input  logic [3:0]  held_high_n,
  input  logic [31:0] held_byte_n,
  output logic [7:0]  next
);

  // The inputs come from the registers' inverting outputs, so every one is active low.
  logic [1:0] count_index;
  logic       count_high;
  logic       count_served;
  logic [7:0] held;

  assign count_index  = ~count_addr_n[2:1];
  assign count_high   = !count_addr_n[0];
  assign count_served = count_high ? !held_high_n[count_index] : !held_low_n[count_index];
  assign held         = ~held_byte_n[8 * count_index +: 8];

  // A counter read with a capture pending returns the capture; everything else keeps
  // the frozen layout's next state of resp_rdata.
  assign next = !count_read_n && count_served ? held : old_next;

endmodule
