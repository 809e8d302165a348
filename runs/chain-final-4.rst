chain-final-4: the partition at the frozen outline, without dead logic
======================================================================

The partition was laid out at the outline that the RTL freeze fixed (core 179.28 x
146.34 um, die 181.44 x 148.50 um) instead of one sized from each synthesis, with the
RTL of ``824382e``, which no longer carries the 298 register bits that nothing read nor
the block shift's branch for bit 15. The layouts are those of commit ``ff5506e``, made by
``make layout-ksme_chain`` at 8 threads, and the partition was signed off whole.

Cause
-----

The first full pass left the partition at 68.4% of a core that the floorplan had sized
from the synthesized area (174.474 x 142.56 um), while the specification asks for 63%,
and the utilization check accepted anything from 58 to 70%. Synthesis also listed 298
register bits that it removed as unread.

Fix
---

The floorplan lays out 3,320 sites by 542 rows with the 1.08 um margin, whatever the
netlist. The utilization check holds the final layout to 62 to 64% and fails on a
placement with 12,000 large buffers more (76.4%). The floorplan check holds the core to
the frozen outline. Each register of the RTL is now as wide as what reads it.

==================================  ==============  ==============
Figure                              chain-final-3   chain-final-4
==================================  ==============  ==============
die                                 174.474 x       181.44 x
                                    142.56 um       148.50 um
cells synthesized                   40,521          39,285
cells placed (sign-off's count)     47,179          45,859
utilization, own check (final)      68.4%           62.5%
setup WNS at SS (sign-off)          +13.5 ps        +7.1 ps
hold WNS (sign-off)                 +8.1 ps         +8.7 ps
static drop (sign-off)              0.52%           0.45%
power (sign-off, estimate)          110.4 mW        110.1 mW
router violations                   0               0
==================================  ==============  ==============

The whole sign-off passed 28 checks. Only record failed, because the figures moved
(cell area 7,035.5 against 7,201.1 um2, core 26,236 against 21,282 um2, die 26,944
against 24,873 um2, 39,285 against 40,521 synthesized cells); the release run renews them
with ``--record``. The die area lies in the locked band of 25,974 to 27,213 um2.

The setup margin at sign-off fell from 13.5 to 7.1 ps. The flow's own figure at SS was
+0.2 ps after routing (``reports/timing_func.txt``), and the worst paths are the complex
multipliers' product registers in ``g_engine[0]``, as before. They were not worked on,
since sign-off meets them.
