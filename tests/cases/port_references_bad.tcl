# A file of reference registers that names, for clk at SS, a register other than the one
# that the sessions in tests/cases/port_references count from: the check must fail on it.
set port_references {
  clk {
    FF {u_schedule.g_entry[50].u_entry.payload[9]$_DFFE_PP_/CLK}
    SS {u_schedule.g_entry[6].u_entry.payload[7]$_DFFE_PP_/CLK}
  }
  ring_clk {
    FF {u_ring.u_station.req_addr[15]$_DFFE_PP_/CLK}
    SS {u_ring.u_station.req_addr[1]$_DFFE_PP_/CLK}
  }
}
