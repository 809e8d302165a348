# Counter read patch of the ECO

# The patch is combinational. A virtual clock of the core period, with no share of it
# taken at the ports, has it built for speed, since it lengthens resp_rdata's paths.
create_clock -name clk -period 740.7
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]

# The frozen next state comes through resp_rdata's whole frozen cone, so it is given most
# of the period and enters the patch at its last gate.
set_input_delay 600 -clock clk [get_ports old_next*]
