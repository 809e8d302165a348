# Chain partition, scan shift mode

# clk
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free, so that its paths from the port to every scan enable and clock
# gate test enable are timed, since the tester switches it between shift and capture.

source [file join [file dirname [info script]] ksme_chain.ports.sdc]
