// Counter read patch

module ksme_regs_read_patch (
  input  logic [7:0]  old_next,
  input  logic        dec_valid_n,
  input  logic        dec_local_n,
  input  logic        dec_write_n,
  input  logic [5:0]  dec_addr_n,
  input  logic [3:0]  held_low_n,
  input  logic [3:0]  held_high_n,
  input  logic [31:0] held_byte_n,
  output logic [7:0]  next
);

  // The inputs come from the registers' inverting outputs, so every one is active low.
  logic       count_read;
  logic [1:0] count_index;
  logic       count_high;
  logic       count_served;
  logic [7:0] held;

  assign count_read   = !dec_valid_n && !dec_local_n && dec_write_n && dec_addr_n[5:3] == 3'b011;
  assign count_index  = ~dec_addr_n[2:1];
  assign count_high   = !dec_addr_n[0];
  assign count_served = count_high ? !held_high_n[count_index] : !held_low_n[count_index];
  assign held         = ~held_byte_n[8 * count_index +: 8];

  // A counter read with a capture pending returns the capture; everything else keeps
  // the frozen layout's next state of resp_rdata.
  assign next = count_read && count_served ? held : old_next;

endmodule
