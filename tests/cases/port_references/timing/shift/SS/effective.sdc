# A resolved SDC of one sign-off session, as the port reference check reads it.
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_rxbus.entry_q[239]$_DFF_P_/CLK}] [get_ports {desc_ready}]
set_input_delay 0.370000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_rxbus.entry_q[239]$_DFF_P_/CLK}] [get_ports {desc_ready}]
set_input_delay 2.000000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_station.req_addr[1]$_DFFE_PP_/CLK}] [get_ports {ring_in[0]}]
set_output_delay 0.370000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_rxbus.entry_q[239]$_DFF_P_/CLK}] [get_ports {rpt_tvalid}]
