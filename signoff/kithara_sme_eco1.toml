include = "signoff/kithara_sme_eco1.limits.toml"
design = "designs/kithara_sme_eco1.json"
patience = 3

[files]
synth = "build/kithara_sme_eco1/synth.v"
def = "build/kithara_sme_eco1/final.def"
gds = "build/kithara_sme_eco1/final.gds"

# The ECO keeps the frozen top's port budgets: they count from the registers that the
# frozen top's layout picked at each corner (the file that PORT_REFERENCES names, which
# scripts/port_references.py writes from the frozen top's sign-off and hand-off).
[[mode]]
name = "func"
sdc = ["constraints/kithara_sme.func.sdc"]
vars = { PORT_REFERENCES = "constraints/kithara_sme_eco1.references.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/kithara_sme.shift.sdc"]
vars = { PORT_REFERENCES = "constraints/kithara_sme_eco1.references.tcl" }

[[macro]]
name = "ksme_chain"
lef = "build/ksme_chain/abstract/ksme_chain.lef"
gds = "build/ksme_chain/final.gds"
lib = { slow = "build/ksme_chain/abstract/ksme_chain_ss.lib", typical = "build/ksme_chain/abstract/ksme_chain_tt.lib", fast = "build/ksme_chain/abstract/ksme_chain_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The runs of the reception, report slot and window rules (specification, Reception,
# Reports, Schedule and descriptor pairing), beside the design's twelve, which is as
# many as the design's bench may hold
[[extra_bench]]
top = "ksme_tb"
files = ["build/kithara_sme_eco1/src/tb/ksme_ref_pkg.sv", "build/kithara_sme_eco1/src/tb/ksme_tb.sv"]
inc = ["build/kithara_sme_eco1/src/tb"]
plusargs = ["+test=paced", "+test=truncated", "+test=late_start", "+test=held_last", "+test=window_edge"]

# Crossings between clk and ring_clk and from the raw resets (the specification's
# sections on the ring station and on clocks, resets and test)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_station.req", "u_ring.u_core.ack", "u_core_reset_sync.rst_q_n"]
reason = "the four-phase handshake's request and acknowledge, and the core reset's state for the ring station, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_meta"]
reason = "the raw core reset enters only its synchronizer in the top"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_meta"]
reason = "the raw ring reset enters only its synchronizer in the top"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_station.req_addr", "u_ring.u_station.req_wdata", "u_ring.u_station.frame_head"]
reason = "the access's address, data and direction, held by the station from before its request rises until the acknowledge has fallen; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.ack_rdata", "u_ring.u_core.ack_error"]
reason = "the read data and error bit, held by the core from before its acknowledge rises until the request has fallen; the station takes them on the synchronized acknowledge"

# Port budgets that the specification's limits leave open (doc/budgets.rst): the scan
# ports at 10% of their clock's period in func and 40% in shift, the clocks and raw
# resets by their drivers, and every port in the shift mode at the functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0740]
output_ns = [0.0, 0.0740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rxbus_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Bump feed points on the M9 straps, generated: flow/kithara_sme/power.tcl writes them to
# build/kithara_sme/power_sources.toml, and make power-sources-kithara_sme
# (scripts/power_sources.py) copies them here. They follow the die's size and the grid.
[power]
sources.VDD = [["M9", 29.688, 6.500], ["M9", 29.688, 12.500], ["M9", 29.688, 18.500], ["M9", 35.938, 6.500], ["M9", 35.938, 12.500], ["M9", 35.938, 18.500], ["M9", 42.188, 6.500], ["M9", 42.188, 12.500], ["M9", 42.188, 18.500], ["M9", 29.688, 56.500], ["M9", 29.688, 62.500], ["M9", 29.688, 68.500], ["M9", 35.938, 56.500], ["M9", 35.938, 62.500], ["M9", 35.938, 68.500], ["M9", 42.188, 56.500], ["M9", 42.188, 62.500], ["M9", 42.188, 68.500], ["M9", 29.688, 106.500], ["M9", 29.688, 112.500], ["M9", 29.688, 118.500], ["M9", 35.938, 106.500], ["M9", 35.938, 112.500], ["M9", 35.938, 118.500], ["M9", 42.188, 106.500], ["M9", 42.188, 112.500], ["M9", 42.188, 118.500], ["M9", 29.688, 156.500], ["M9", 29.688, 162.500], ["M9", 29.688, 168.500], ["M9", 35.938, 156.500], ["M9", 35.938, 162.500], ["M9", 35.938, 168.500], ["M9", 42.188, 156.500], ["M9", 42.188, 162.500], ["M9", 42.188, 168.500], ["M9", 29.688, 206.500], ["M9", 29.688, 212.500], ["M9", 29.688, 218.500], ["M9", 35.938, 206.500], ["M9", 35.938, 212.500], ["M9", 35.938, 218.500], ["M9", 42.188, 206.500], ["M9", 42.188, 212.500], ["M9", 42.188, 218.500], ["M9", 29.688, 256.500], ["M9", 29.688, 262.500], ["M9", 29.688, 268.500], ["M9", 35.938, 256.500], ["M9", 35.938, 262.500], ["M9", 35.938, 268.500], ["M9", 42.188, 256.500], ["M9", 42.188, 262.500], ["M9", 42.188, 268.500], ["M9", 29.688, 306.500], ["M9", 29.688, 312.500], ["M9", 29.688, 318.500], ["M9", 35.938, 306.500], ["M9", 35.938, 312.500], ["M9", 35.938, 318.500], ["M9", 42.188, 306.500], ["M9", 42.188, 312.500], ["M9", 42.188, 318.500], ["M9", 29.688, 356.500], ["M9", 29.688, 362.500], ["M9", 29.688, 368.500], ["M9", 35.938, 356.500], ["M9", 35.938, 362.500], ["M9", 35.938, 368.500], ["M9", 42.188, 356.500], ["M9", 42.188, 362.500], ["M9", 42.188, 368.500], ["M9", 79.688, 6.500], ["M9", 79.688, 12.500], ["M9", 79.688, 18.500], ["M9", 85.938, 6.500], ["M9", 85.938, 12.500], ["M9", 85.938, 18.500], ["M9", 92.188, 6.500], ["M9", 92.188, 12.500], ["M9", 92.188, 18.500], ["M9", 79.688, 56.500], ["M9", 79.688, 62.500], ["M9", 79.688, 68.500], ["M9", 85.938, 56.500], ["M9", 85.938, 62.500], ["M9", 85.938, 68.500], ["M9", 92.188, 56.500], ["M9", 92.188, 62.500], ["M9", 92.188, 68.500], ["M9", 79.688, 106.500], ["M9", 79.688, 112.500], ["M9", 79.688, 118.500], ["M9", 85.938, 106.500], ["M9", 85.938, 112.500], ["M9", 85.938, 118.500], ["M9", 92.188, 106.500], ["M9", 92.188, 112.500], ["M9", 92.188, 118.500], ["M9", 79.688, 156.500], ["M9", 79.688, 162.500], ["M9", 79.688, 168.500], ["M9", 85.938, 156.500], ["M9", 85.938, 162.500], ["M9", 85.938, 168.500], ["M9", 92.188, 156.500], ["M9", 92.188, 162.500], ["M9", 92.188, 168.500], ["M9", 79.688, 206.500], ["M9", 79.688, 212.500], ["M9", 79.688, 218.500], ["M9", 85.938, 206.500], ["M9", 85.938, 212.500], ["M9", 85.938, 218.500], ["M9", 92.188, 206.500], ["M9", 92.188, 212.500], ["M9", 92.188, 218.500], ["M9", 79.688, 256.500], ["M9", 79.688, 262.500], ["M9", 79.688, 268.500], ["M9", 85.938, 256.500], ["M9", 85.938, 262.500], ["M9", 85.938, 268.500], ["M9", 92.188, 256.500], ["M9", 92.188, 262.500], ["M9", 92.188, 268.500], ["M9", 79.688, 306.500], ["M9", 79.688, 312.500], ["M9", 79.688, 318.500], ["M9", 85.938, 306.500], ["M9", 85.938, 312.500], ["M9", 85.938, 318.500], ["M9", 92.188, 306.500], ["M9", 92.188, 312.500], ["M9", 92.188, 318.500], ["M9", 79.688, 356.500], ["M9", 79.688, 362.500], ["M9", 79.688, 368.500], ["M9", 85.938, 356.500], ["M9", 85.938, 362.500], ["M9", 85.938, 368.500], ["M9", 92.188, 356.500], ["M9", 92.188, 362.500], ["M9", 92.188, 368.500], ["M9", 129.688, 6.500], ["M9", 129.688, 12.500], ["M9", 129.688, 18.500], ["M9", 135.938, 6.500], ["M9", 135.938, 12.500], ["M9", 135.938, 18.500], ["M9", 142.188, 6.500], ["M9", 142.188, 12.500], ["M9", 142.188, 18.500], ["M9", 129.688, 56.500], ["M9", 129.688, 62.500], ["M9", 129.688, 68.500], ["M9", 135.938, 56.500], ["M9", 135.938, 62.500], ["M9", 135.938, 68.500], ["M9", 142.188, 56.500], ["M9", 142.188, 62.500], ["M9", 142.188, 68.500], ["M9", 129.688, 106.500], ["M9", 129.688, 112.500], ["M9", 129.688, 118.500], ["M9", 135.938, 106.500], ["M9", 135.938, 112.500], ["M9", 135.938, 118.500], ["M9", 142.188, 106.500], ["M9", 142.188, 112.500], ["M9", 142.188, 118.500], ["M9", 129.688, 156.500], ["M9", 129.688, 162.500], ["M9", 129.688, 168.500], ["M9", 135.938, 156.500], ["M9", 135.938, 162.500], ["M9", 135.938, 168.500], ["M9", 142.188, 156.500], ["M9", 142.188, 162.500], ["M9", 142.188, 168.500], ["M9", 129.688, 206.500], ["M9", 129.688, 212.500], ["M9", 129.688, 218.500], ["M9", 135.938, 206.500], ["M9", 135.938, 212.500], ["M9", 135.938, 218.500], ["M9", 142.188, 206.500], ["M9", 142.188, 212.500], ["M9", 142.188, 218.500], ["M9", 129.688, 256.500], ["M9", 129.688, 262.500], ["M9", 129.688, 268.500], ["M9", 135.938, 256.500], ["M9", 135.938, 262.500], ["M9", 135.938, 268.500], ["M9", 142.188, 256.500], ["M9", 142.188, 262.500], ["M9", 142.188, 268.500], ["M9", 129.688, 306.500], ["M9", 129.688, 312.500], ["M9", 129.688, 318.500], ["M9", 135.938, 306.500], ["M9", 135.938, 312.500], ["M9", 135.938, 318.500], ["M9", 142.188, 306.500], ["M9", 142.188, 312.500], ["M9", 142.188, 318.500], ["M9", 129.688, 356.500], ["M9", 129.688, 362.500], ["M9", 129.688, 368.500], ["M9", 135.938, 356.500], ["M9", 135.938, 362.500], ["M9", 135.938, 368.500], ["M9", 142.188, 356.500], ["M9", 142.188, 362.500], ["M9", 142.188, 368.500], ["M9", 179.688, 6.500], ["M9", 179.688, 12.500], ["M9", 179.688, 18.500], ["M9", 185.938, 6.500], ["M9", 185.938, 12.500], ["M9", 185.938, 18.500], ["M9", 192.188, 6.500], ["M9", 192.188, 12.500], ["M9", 192.188, 18.500], ["M9", 179.688, 56.500], ["M9", 179.688, 62.500], ["M9", 179.688, 68.500], ["M9", 185.938, 56.500], ["M9", 185.938, 62.500], ["M9", 185.938, 68.500], ["M9", 192.188, 56.500], ["M9", 192.188, 62.500], ["M9", 192.188, 68.500], ["M9", 179.688, 106.500], ["M9", 179.688, 112.500], ["M9", 179.688, 118.500], ["M9", 185.938, 106.500], ["M9", 185.938, 112.500], ["M9", 185.938, 118.500], ["M9", 192.188, 106.500], ["M9", 192.188, 112.500], ["M9", 192.188, 118.500], ["M9", 179.688, 156.500], ["M9", 179.688, 162.500], ["M9", 179.688, 168.500], ["M9", 185.938, 156.500], ["M9", 185.938, 162.500], ["M9", 185.938, 168.500], ["M9", 192.188, 156.500], ["M9", 192.188, 162.500], ["M9", 192.188, 168.500], ["M9", 179.688, 206.500], ["M9", 179.688, 212.500], ["M9", 179.688, 218.500], ["M9", 185.938, 206.500], ["M9", 185.938, 212.500], ["M9", 185.938, 218.500], ["M9", 192.188, 206.500], ["M9", 192.188, 212.500], ["M9", 192.188, 218.500], ["M9", 179.688, 256.500], ["M9", 179.688, 262.500], ["M9", 179.688, 268.500], ["M9", 185.938, 256.500], ["M9", 185.938, 262.500], ["M9", 185.938, 268.500], ["M9", 192.188, 256.500], ["M9", 192.188, 262.500], ["M9", 192.188, 268.500], ["M9", 179.688, 306.500], ["M9", 179.688, 312.500], ["M9", 179.688, 318.500], ["M9", 185.938, 306.500], ["M9", 185.938, 312.500], ["M9", 185.938, 318.500], ["M9", 192.188, 306.500], ["M9", 192.188, 312.500], ["M9", 192.188, 318.500], ["M9", 179.688, 356.500], ["M9", 179.688, 362.500], ["M9", 179.688, 368.500], ["M9", 185.938, 356.500], ["M9", 185.938, 362.500], ["M9", 185.938, 368.500], ["M9", 192.188, 356.500], ["M9", 192.188, 362.500], ["M9", 192.188, 368.500], ["M9", 229.688, 6.500], ["M9", 229.688, 12.500], ["M9", 229.688, 18.500], ["M9", 235.938, 6.500], ["M9", 235.938, 12.500], ["M9", 235.938, 18.500], ["M9", 242.188, 6.500], ["M9", 242.188, 12.500], ["M9", 242.188, 18.500], ["M9", 229.688, 56.500], ["M9", 229.688, 62.500], ["M9", 229.688, 68.500], ["M9", 235.938, 56.500], ["M9", 235.938, 62.500], ["M9", 235.938, 68.500], ["M9", 242.188, 56.500], ["M9", 242.188, 62.500], ["M9", 242.188, 68.500], ["M9", 229.688, 106.500], ["M9", 229.688, 112.500], ["M9", 229.688, 118.500], ["M9", 235.938, 106.500], ["M9", 235.938, 112.500], ["M9", 235.938, 118.500], ["M9", 242.188, 106.500], ["M9", 242.188, 112.500], ["M9", 242.188, 118.500], ["M9", 229.688, 156.500], ["M9", 229.688, 162.500], ["M9", 229.688, 168.500], ["M9", 235.938, 156.500], ["M9", 235.938, 162.500], ["M9", 235.938, 168.500], ["M9", 242.188, 156.500], ["M9", 242.188, 162.500], ["M9", 242.188, 168.500], ["M9", 229.688, 206.500], ["M9", 229.688, 212.500], ["M9", 229.688, 218.500], ["M9", 235.938, 206.500], ["M9", 235.938, 212.500], ["M9", 235.938, 218.500], ["M9", 242.188, 206.500], ["M9", 242.188, 212.500], ["M9", 242.188, 218.500], ["M9", 229.688, 256.500], ["M9", 229.688, 262.500], ["M9", 229.688, 268.500], ["M9", 235.938, 256.500], ["M9", 235.938, 262.500], ["M9", 235.938, 268.500], ["M9", 242.188, 256.500], ["M9", 242.188, 262.500], ["M9", 242.188, 268.500], ["M9", 229.688, 306.500], ["M9", 229.688, 312.500], ["M9", 229.688, 318.500], ["M9", 235.938, 306.500], ["M9", 235.938, 312.500], ["M9", 235.938, 318.500], ["M9", 242.188, 306.500], ["M9", 242.188, 312.500], ["M9", 242.188, 318.500], ["M9", 229.688, 356.500], ["M9", 229.688, 362.500], ["M9", 229.688, 368.500], ["M9", 235.938, 356.500], ["M9", 235.938, 362.500], ["M9", 235.938, 368.500], ["M9", 242.188, 356.500], ["M9", 242.188, 362.500], ["M9", 242.188, 368.500], ["M9", 279.688, 6.500], ["M9", 279.688, 12.500], ["M9", 279.688, 18.500], ["M9", 285.938, 6.500], ["M9", 285.938, 12.500], ["M9", 285.938, 18.500], ["M9", 292.188, 6.500], ["M9", 292.188, 12.500], ["M9", 292.188, 18.500], ["M9", 279.688, 56.500], ["M9", 279.688, 62.500], ["M9", 279.688, 68.500], ["M9", 285.938, 56.500], ["M9", 285.938, 62.500], ["M9", 285.938, 68.500], ["M9", 292.188, 56.500], ["M9", 292.188, 62.500], ["M9", 292.188, 68.500], ["M9", 279.688, 106.500], ["M9", 279.688, 112.500], ["M9", 279.688, 118.500], ["M9", 285.938, 106.500], ["M9", 285.938, 112.500], ["M9", 285.938, 118.500], ["M9", 292.188, 106.500], ["M9", 292.188, 112.500], ["M9", 292.188, 118.500], ["M9", 279.688, 156.500], ["M9", 279.688, 162.500], ["M9", 279.688, 168.500], ["M9", 285.938, 156.500], ["M9", 285.938, 162.500], ["M9", 285.938, 168.500], ["M9", 292.188, 156.500], ["M9", 292.188, 162.500], ["M9", 292.188, 168.500], ["M9", 279.688, 206.500], ["M9", 279.688, 212.500], ["M9", 279.688, 218.500], ["M9", 285.938, 206.500], ["M9", 285.938, 212.500], ["M9", 285.938, 218.500], ["M9", 292.188, 206.500], ["M9", 292.188, 212.500], ["M9", 292.188, 218.500], ["M9", 279.688, 256.500], ["M9", 279.688, 262.500], ["M9", 279.688, 268.500], ["M9", 285.938, 256.500], ["M9", 285.938, 262.500], ["M9", 285.938, 268.500], ["M9", 292.188, 256.500], ["M9", 292.188, 262.500], ["M9", 292.188, 268.500], ["M9", 279.688, 306.500], ["M9", 279.688, 312.500], ["M9", 279.688, 318.500], ["M9", 285.938, 306.500], ["M9", 285.938, 312.500], ["M9", 285.938, 318.500], ["M9", 292.188, 306.500], ["M9", 292.188, 312.500], ["M9", 292.188, 318.500], ["M9", 279.688, 356.500], ["M9", 279.688, 362.500], ["M9", 279.688, 368.500], ["M9", 285.938, 356.500], ["M9", 285.938, 362.500], ["M9", 285.938, 368.500], ["M9", 292.188, 356.500], ["M9", 292.188, 362.500], ["M9", 292.188, 368.500], ["M9", 329.688, 6.500], ["M9", 329.688, 12.500], ["M9", 329.688, 18.500], ["M9", 335.938, 6.500], ["M9", 335.938, 12.500], ["M9", 335.938, 18.500], ["M9", 342.188, 6.500], ["M9", 342.188, 12.500], ["M9", 342.188, 18.500], ["M9", 329.688, 56.500], ["M9", 329.688, 62.500], ["M9", 329.688, 68.500], ["M9", 335.938, 56.500], ["M9", 335.938, 62.500], ["M9", 335.938, 68.500], ["M9", 342.188, 56.500], ["M9", 342.188, 62.500], ["M9", 342.188, 68.500], ["M9", 329.688, 106.500], ["M9", 329.688, 112.500], ["M9", 329.688, 118.500], ["M9", 335.938, 106.500], ["M9", 335.938, 112.500], ["M9", 335.938, 118.500], ["M9", 342.188, 106.500], ["M9", 342.188, 112.500], ["M9", 342.188, 118.500], ["M9", 329.688, 156.500], ["M9", 329.688, 162.500], ["M9", 329.688, 168.500], ["M9", 335.938, 156.500], ["M9", 335.938, 162.500], ["M9", 335.938, 168.500], ["M9", 342.188, 156.500], ["M9", 342.188, 162.500], ["M9", 342.188, 168.500], ["M9", 329.688, 206.500], ["M9", 329.688, 212.500], ["M9", 329.688, 218.500], ["M9", 335.938, 206.500], ["M9", 335.938, 212.500], ["M9", 335.938, 218.500], ["M9", 342.188, 206.500], ["M9", 342.188, 212.500], ["M9", 342.188, 218.500], ["M9", 329.688, 256.500], ["M9", 329.688, 262.500], ["M9", 329.688, 268.500], ["M9", 335.938, 256.500], ["M9", 335.938, 262.500], ["M9", 335.938, 268.500], ["M9", 342.188, 256.500], ["M9", 342.188, 262.500], ["M9", 342.188, 268.500], ["M9", 329.688, 306.500], ["M9", 329.688, 312.500], ["M9", 329.688, 318.500], ["M9", 335.938, 306.500], ["M9", 335.938, 312.500], ["M9", 335.938, 318.500], ["M9", 342.188, 306.500], ["M9", 342.188, 312.500], ["M9", 342.188, 318.500], ["M9", 329.688, 356.500], ["M9", 329.688, 362.500], ["M9", 329.688, 368.500], ["M9", 335.938, 356.500], ["M9", 335.938, 362.500], ["M9", 335.938, 368.500], ["M9", 342.188, 356.500], ["M9", 342.188, 362.500], ["M9", 342.188, 368.500]]
sources.VSS = [["M9", 32.813, 31.500], ["M9", 32.813, 37.500], ["M9", 32.813, 43.500], ["M9", 39.063, 31.500], ["M9", 39.063, 37.500], ["M9", 39.063, 43.500], ["M9", 45.313, 31.500], ["M9", 45.313, 37.500], ["M9", 45.313, 43.500], ["M9", 32.813, 81.500], ["M9", 32.813, 87.500], ["M9", 32.813, 93.500], ["M9", 39.063, 81.500], ["M9", 39.063, 87.500], ["M9", 39.063, 93.500], ["M9", 45.313, 81.500], ["M9", 45.313, 87.500], ["M9", 45.313, 93.500], ["M9", 32.813, 131.500], ["M9", 32.813, 137.500], ["M9", 32.813, 143.500], ["M9", 39.063, 131.500], ["M9", 39.063, 137.500], ["M9", 39.063, 143.500], ["M9", 45.313, 131.500], ["M9", 45.313, 137.500], ["M9", 45.313, 143.500], ["M9", 32.813, 181.500], ["M9", 32.813, 187.500], ["M9", 32.813, 193.500], ["M9", 39.063, 181.500], ["M9", 39.063, 187.500], ["M9", 39.063, 193.500], ["M9", 45.313, 181.500], ["M9", 45.313, 187.500], ["M9", 45.313, 193.500], ["M9", 32.813, 231.500], ["M9", 32.813, 237.500], ["M9", 32.813, 243.500], ["M9", 39.063, 231.500], ["M9", 39.063, 237.500], ["M9", 39.063, 243.500], ["M9", 45.313, 231.500], ["M9", 45.313, 237.500], ["M9", 45.313, 243.500], ["M9", 32.813, 281.500], ["M9", 32.813, 287.500], ["M9", 32.813, 293.500], ["M9", 39.063, 281.500], ["M9", 39.063, 287.500], ["M9", 39.063, 293.500], ["M9", 45.313, 281.500], ["M9", 45.313, 287.500], ["M9", 45.313, 293.500], ["M9", 32.813, 331.500], ["M9", 32.813, 337.500], ["M9", 32.813, 343.500], ["M9", 39.063, 331.500], ["M9", 39.063, 337.500], ["M9", 39.063, 343.500], ["M9", 45.313, 331.500], ["M9", 45.313, 337.500], ["M9", 45.313, 343.500], ["M9", 82.813, 31.500], ["M9", 82.813, 37.500], ["M9", 82.813, 43.500], ["M9", 89.063, 31.500], ["M9", 89.063, 37.500], ["M9", 89.063, 43.500], ["M9", 95.313, 31.500], ["M9", 95.313, 37.500], ["M9", 95.313, 43.500], ["M9", 82.813, 81.500], ["M9", 82.813, 87.500], ["M9", 82.813, 93.500], ["M9", 89.063, 81.500], ["M9", 89.063, 87.500], ["M9", 89.063, 93.500], ["M9", 95.313, 81.500], ["M9", 95.313, 87.500], ["M9", 95.313, 93.500], ["M9", 82.813, 131.500], ["M9", 82.813, 137.500], ["M9", 82.813, 143.500], ["M9", 89.063, 131.500], ["M9", 89.063, 137.500], ["M9", 89.063, 143.500], ["M9", 95.313, 131.500], ["M9", 95.313, 137.500], ["M9", 95.313, 143.500], ["M9", 82.813, 181.500], ["M9", 82.813, 187.500], ["M9", 82.813, 193.500], ["M9", 89.063, 181.500], ["M9", 89.063, 187.500], ["M9", 89.063, 193.500], ["M9", 95.313, 181.500], ["M9", 95.313, 187.500], ["M9", 95.313, 193.500], ["M9", 82.813, 231.500], ["M9", 82.813, 237.500], ["M9", 82.813, 243.500], ["M9", 89.063, 231.500], ["M9", 89.063, 237.500], ["M9", 89.063, 243.500], ["M9", 95.313, 231.500], ["M9", 95.313, 237.500], ["M9", 95.313, 243.500], ["M9", 82.813, 281.500], ["M9", 82.813, 287.500], ["M9", 82.813, 293.500], ["M9", 89.063, 281.500], ["M9", 89.063, 287.500], ["M9", 89.063, 293.500], ["M9", 95.313, 281.500], ["M9", 95.313, 287.500], ["M9", 95.313, 293.500], ["M9", 82.813, 331.500], ["M9", 82.813, 337.500], ["M9", 82.813, 343.500], ["M9", 89.063, 331.500], ["M9", 89.063, 337.500], ["M9", 89.063, 343.500], ["M9", 95.313, 331.500], ["M9", 95.313, 337.500], ["M9", 95.313, 343.500], ["M9", 132.813, 31.500], ["M9", 132.813, 37.500], ["M9", 132.813, 43.500], ["M9", 139.063, 31.500], ["M9", 139.063, 37.500], ["M9", 139.063, 43.500], ["M9", 145.313, 31.500], ["M9", 145.313, 37.500], ["M9", 145.313, 43.500], ["M9", 132.813, 81.500], ["M9", 132.813, 87.500], ["M9", 132.813, 93.500], ["M9", 139.063, 81.500], ["M9", 139.063, 87.500], ["M9", 139.063, 93.500], ["M9", 145.313, 81.500], ["M9", 145.313, 87.500], ["M9", 145.313, 93.500], ["M9", 132.813, 131.500], ["M9", 132.813, 137.500], ["M9", 132.813, 143.500], ["M9", 139.063, 131.500], ["M9", 139.063, 137.500], ["M9", 139.063, 143.500], ["M9", 145.313, 131.500], ["M9", 145.313, 137.500], ["M9", 145.313, 143.500], ["M9", 132.813, 181.500], ["M9", 132.813, 187.500], ["M9", 132.813, 193.500], ["M9", 139.063, 181.500], ["M9", 139.063, 187.500], ["M9", 139.063, 193.500], ["M9", 145.313, 181.500], ["M9", 145.313, 187.500], ["M9", 145.313, 193.500], ["M9", 132.813, 231.500], ["M9", 132.813, 237.500], ["M9", 132.813, 243.500], ["M9", 139.063, 231.500], ["M9", 139.063, 237.500], ["M9", 139.063, 243.500], ["M9", 145.313, 231.500], ["M9", 145.313, 237.500], ["M9", 145.313, 243.500], ["M9", 132.813, 281.500], ["M9", 132.813, 287.500], ["M9", 132.813, 293.500], ["M9", 139.063, 281.500], ["M9", 139.063, 287.500], ["M9", 139.063, 293.500], ["M9", 145.313, 281.500], ["M9", 145.313, 287.500], ["M9", 145.313, 293.500], ["M9", 132.813, 331.500], ["M9", 132.813, 337.500], ["M9", 132.813, 343.500], ["M9", 139.063, 331.500], ["M9", 139.063, 337.500], ["M9", 139.063, 343.500], ["M9", 145.313, 331.500], ["M9", 145.313, 337.500], ["M9", 145.313, 343.500], ["M9", 182.813, 31.500], ["M9", 182.813, 37.500], ["M9", 182.813, 43.500], ["M9", 189.063, 31.500], ["M9", 189.063, 37.500], ["M9", 189.063, 43.500], ["M9", 195.313, 31.500], ["M9", 195.313, 37.500], ["M9", 195.313, 43.500], ["M9", 182.813, 81.500], ["M9", 182.813, 87.500], ["M9", 182.813, 93.500], ["M9", 189.063, 81.500], ["M9", 189.063, 87.500], ["M9", 189.063, 93.500], ["M9", 195.313, 81.500], ["M9", 195.313, 87.500], ["M9", 195.313, 93.500], ["M9", 182.813, 131.500], ["M9", 182.813, 137.500], ["M9", 182.813, 143.500], ["M9", 189.063, 131.500], ["M9", 189.063, 137.500], ["M9", 189.063, 143.500], ["M9", 195.313, 131.500], ["M9", 195.313, 137.500], ["M9", 195.313, 143.500], ["M9", 182.813, 181.500], ["M9", 182.813, 187.500], ["M9", 182.813, 193.500], ["M9", 189.063, 181.500], ["M9", 189.063, 187.500], ["M9", 189.063, 193.500], ["M9", 195.313, 181.500], ["M9", 195.313, 187.500], ["M9", 195.313, 193.500], ["M9", 182.813, 231.500], ["M9", 182.813, 237.500], ["M9", 182.813, 243.500], ["M9", 189.063, 231.500], ["M9", 189.063, 237.500], ["M9", 189.063, 243.500], ["M9", 195.313, 231.500], ["M9", 195.313, 237.500], ["M9", 195.313, 243.500], ["M9", 182.813, 281.500], ["M9", 182.813, 287.500], ["M9", 182.813, 293.500], ["M9", 189.063, 281.500], ["M9", 189.063, 287.500], ["M9", 189.063, 293.500], ["M9", 195.313, 281.500], ["M9", 195.313, 287.500], ["M9", 195.313, 293.500], ["M9", 182.813, 331.500], ["M9", 182.813, 337.500], ["M9", 182.813, 343.500], ["M9", 189.063, 331.500], ["M9", 189.063, 337.500], ["M9", 189.063, 343.500], ["M9", 195.313, 331.500], ["M9", 195.313, 337.500], ["M9", 195.313, 343.500], ["M9", 232.813, 31.500], ["M9", 232.813, 37.500], ["M9", 232.813, 43.500], ["M9", 239.063, 31.500], ["M9", 239.063, 37.500], ["M9", 239.063, 43.500], ["M9", 245.313, 31.500], ["M9", 245.313, 37.500], ["M9", 245.313, 43.500], ["M9", 232.813, 81.500], ["M9", 232.813, 87.500], ["M9", 232.813, 93.500], ["M9", 239.063, 81.500], ["M9", 239.063, 87.500], ["M9", 239.063, 93.500], ["M9", 245.313, 81.500], ["M9", 245.313, 87.500], ["M9", 245.313, 93.500], ["M9", 232.813, 131.500], ["M9", 232.813, 137.500], ["M9", 232.813, 143.500], ["M9", 239.063, 131.500], ["M9", 239.063, 137.500], ["M9", 239.063, 143.500], ["M9", 245.313, 131.500], ["M9", 245.313, 137.500], ["M9", 245.313, 143.500], ["M9", 232.813, 181.500], ["M9", 232.813, 187.500], ["M9", 232.813, 193.500], ["M9", 239.063, 181.500], ["M9", 239.063, 187.500], ["M9", 239.063, 193.500], ["M9", 245.313, 181.500], ["M9", 245.313, 187.500], ["M9", 245.313, 193.500], ["M9", 232.813, 231.500], ["M9", 232.813, 237.500], ["M9", 232.813, 243.500], ["M9", 239.063, 231.500], ["M9", 239.063, 237.500], ["M9", 239.063, 243.500], ["M9", 245.313, 231.500], ["M9", 245.313, 237.500], ["M9", 245.313, 243.500], ["M9", 232.813, 281.500], ["M9", 232.813, 287.500], ["M9", 232.813, 293.500], ["M9", 239.063, 281.500], ["M9", 239.063, 287.500], ["M9", 239.063, 293.500], ["M9", 245.313, 281.500], ["M9", 245.313, 287.500], ["M9", 245.313, 293.500], ["M9", 232.813, 331.500], ["M9", 232.813, 337.500], ["M9", 232.813, 343.500], ["M9", 239.063, 331.500], ["M9", 239.063, 337.500], ["M9", 239.063, 343.500], ["M9", 245.313, 331.500], ["M9", 245.313, 337.500], ["M9", 245.313, 343.500], ["M9", 282.813, 31.500], ["M9", 282.813, 37.500], ["M9", 282.813, 43.500], ["M9", 289.063, 31.500], ["M9", 289.063, 37.500], ["M9", 289.063, 43.500], ["M9", 295.313, 31.500], ["M9", 295.313, 37.500], ["M9", 295.313, 43.500], ["M9", 282.813, 81.500], ["M9", 282.813, 87.500], ["M9", 282.813, 93.500], ["M9", 289.063, 81.500], ["M9", 289.063, 87.500], ["M9", 289.063, 93.500], ["M9", 295.313, 81.500], ["M9", 295.313, 87.500], ["M9", 295.313, 93.500], ["M9", 282.813, 131.500], ["M9", 282.813, 137.500], ["M9", 282.813, 143.500], ["M9", 289.063, 131.500], ["M9", 289.063, 137.500], ["M9", 289.063, 143.500], ["M9", 295.313, 131.500], ["M9", 295.313, 137.500], ["M9", 295.313, 143.500], ["M9", 282.813, 181.500], ["M9", 282.813, 187.500], ["M9", 282.813, 193.500], ["M9", 289.063, 181.500], ["M9", 289.063, 187.500], ["M9", 289.063, 193.500], ["M9", 295.313, 181.500], ["M9", 295.313, 187.500], ["M9", 295.313, 193.500], ["M9", 282.813, 231.500], ["M9", 282.813, 237.500], ["M9", 282.813, 243.500], ["M9", 289.063, 231.500], ["M9", 289.063, 237.500], ["M9", 289.063, 243.500], ["M9", 295.313, 231.500], ["M9", 295.313, 237.500], ["M9", 295.313, 243.500], ["M9", 282.813, 281.500], ["M9", 282.813, 287.500], ["M9", 282.813, 293.500], ["M9", 289.063, 281.500], ["M9", 289.063, 287.500], ["M9", 289.063, 293.500], ["M9", 295.313, 281.500], ["M9", 295.313, 287.500], ["M9", 295.313, 293.500], ["M9", 282.813, 331.500], ["M9", 282.813, 337.500], ["M9", 282.813, 343.500], ["M9", 289.063, 331.500], ["M9", 289.063, 337.500], ["M9", 289.063, 343.500], ["M9", 295.313, 331.500], ["M9", 295.313, 337.500], ["M9", 295.313, 343.500], ["M9", 332.813, 31.500], ["M9", 332.813, 37.500], ["M9", 332.813, 43.500], ["M9", 339.063, 31.500], ["M9", 339.063, 37.500], ["M9", 339.063, 43.500], ["M9", 345.313, 31.500], ["M9", 345.313, 37.500], ["M9", 345.313, 43.500], ["M9", 332.813, 81.500], ["M9", 332.813, 87.500], ["M9", 332.813, 93.500], ["M9", 339.063, 81.500], ["M9", 339.063, 87.500], ["M9", 339.063, 93.500], ["M9", 345.313, 81.500], ["M9", 345.313, 87.500], ["M9", 345.313, 93.500], ["M9", 332.813, 131.500], ["M9", 332.813, 137.500], ["M9", 332.813, 143.500], ["M9", 339.063, 131.500], ["M9", 339.063, 137.500], ["M9", 339.063, 143.500], ["M9", 345.313, 131.500], ["M9", 345.313, 137.500], ["M9", 345.313, 143.500], ["M9", 332.813, 181.500], ["M9", 332.813, 187.500], ["M9", 332.813, 193.500], ["M9", 339.063, 181.500], ["M9", 339.063, 187.500], ["M9", 339.063, 193.500], ["M9", 345.313, 181.500], ["M9", 345.313, 187.500], ["M9", 345.313, 193.500], ["M9", 332.813, 231.500], ["M9", 332.813, 237.500], ["M9", 332.813, 243.500], ["M9", 339.063, 231.500], ["M9", 339.063, 237.500], ["M9", 339.063, 243.500], ["M9", 345.313, 231.500], ["M9", 345.313, 237.500], ["M9", 345.313, 243.500], ["M9", 332.813, 281.500], ["M9", 332.813, 287.500], ["M9", 332.813, 293.500], ["M9", 339.063, 281.500], ["M9", 339.063, 287.500], ["M9", 339.063, 293.500], ["M9", 345.313, 281.500], ["M9", 345.313, 287.500], ["M9", 345.313, 293.500], ["M9", 332.813, 331.500], ["M9", 332.813, 337.500], ["M9", 332.813, 343.500], ["M9", 339.063, 331.500], ["M9", 339.063, 337.500], ["M9", 339.063, 343.500], ["M9", 345.313, 331.500], ["M9", 345.313, 337.500], ["M9", 345.313, 343.500]]

# The ECO changes the top's routed database and nothing else: the partitions, the
# macros, the clock tree, the ports and pins, the outline and the power grid's straps on
# M8 and M9 stay as the frozen top has them.
[frozen]
start = "build/kithara_sme/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["u_regs.held_*", "u_regs.count_read*", "u_regs.count_addr*", "clkbuf_eco1", "clkbuf_eco1_leaf*", "clkbuf_eco1_late*", "u_regs.resp_rdata*", "u_rxbus.exit_q[501]*"]
reason = "the counter-read ECO adds the capture registers (u_regs.held_*) and the counter-read decode registers (u_regs.count_read, u_regs.count_addr) on clock leaves of their own (clkbuf_eco1, clkbuf_eco1_leaf*), with their logic, feeds resp_rdata through a read patch and clocks those registers two buffers later (clkbuf_eco1_late*), and puts the new registers into scan chain 68 ahead of u_rxbus.exit_q[501]"

# The ECO's own targets on the frozen top, derived in its run record (eco1-3): the
# patch's cells with an allowance for repair and hold buffers, no frozen cell removed,
# moved or resized, at most the nets that the stage touches rerouted, setup as sign-off
# gave the stage's final layout (after its reroute rounds) less 1 ps, hold as it gave the
# layout before the new registers' leaf was split less 1 ps (the split layout has 0.2 ps
# less and meets it), and the frozen die.
[[goal]]
figure = "cells_added"
min = 211
max = 271

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 813

[[goal]]
figure = "setup_slack_ns"
min = 0.0482

[[goal]]
figure = "hold_slack_ns"
min = 0.0041

[[goal]]
figure = "die_area_um2"
min = 140662
max = 140664

# Release 1.3's power target, 10% under release 1.2's 510.84 mW, with the bench's
# workload run as release 1.2 measured it (specification, Power).
[[goal]]
figure = "power_mw"
max = 459.8
