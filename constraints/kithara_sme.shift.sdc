# Top level, scan shift mode

# clk and ring_clk
set clk_period 5000
set ring_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# scan_en is left free, so that its paths from the port to every scan enable and clock
# gate test enable are timed, the partitions' through their views, since the tester
# switches it between shift and capture.

# scan ports' share of their clock's period
set scan_share 0.4

source [file join [file dirname [info script]] kithara_sme.ports.sdc]
