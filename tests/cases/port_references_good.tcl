# A file of reference registers that names what the sessions in
# tests/cases/port_references count from: the check must pass on it.
set port_references {
  clk {
    FF {u_schedule.g_entry[50].u_entry.payload[9]$_DFFE_PP_/CLK}
    SS {u_rxbus.entry_q[239]$_DFF_P_/CLK}
  }
  ring_clk {
    FF {u_ring.u_station.req_addr[15]$_DFFE_PP_/CLK}
    SS {u_ring.u_station.req_addr[1]$_DFFE_PP_/CLK}
  }
}
