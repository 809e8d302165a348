top-route-11: the top at the frozen outline, with M7 pairs over the partitions' feed line
=========================================================================================

The top was laid out around the four partitions of chain-final-4 on the die that the
frozen outline gives (372.924 x 377.19 um), with the M7 straps and the bump columns
moved as below, and signed off whole. The layouts are those of commit ``ff5506e``, made
by ``make gds-kithara_sme`` at 8 threads.

Cause
-----

top-route-10 dropped 3.43% on VDD (24.0 mV at ``u_chain1``) and 2.85% on VSS, against
the top's 2.0%, while the spine's own cells read under 0.9%. The worst node of every
partition lay at its middle, 87.237 um from its west edge, although a bump stood every
50 um. The current table (``ir/VDD.current.csv``) shows why. The analysis feeds a hardened
block's current at one node per pin shape, the middle of the shape, and each of the
partition's M6 supply pins is one strap across its whole width. So each partition's
110.4 mW entered the top's grid along a single line, and on every M6 strap the whole
share of that strap flowed along the M6 to the nearest V6 cuts:

===========================================  ===========  ==========  =========
M6 segment of one VDD strap of ``u_chain1``  Length (um)  Current     Drop
===========================================  ===========  ==========  =========
feed point to the cuts at 85.05 um (west)    2.19         3.78 mA     10.9 mV
feed point to the cuts at 90.45 um (east)    3.21         2.77 mA     11.7 mV
===========================================  ===========  ==========  =========

The drops are the currents times the strap's resistance (0.38 ohm a square over
0.288 um, 1.32 ohm/um). About 11 of the 24 mV thus lay in the M6 between the feed point
and the top's V6 cuts. The rest, about 13 mV, was spread over the V6 cuts, the M7 straps,
the V7 and V8 stacks, the M8 and M9 mesh and the bumps. The partition's own current in
fact enters its straps all along them, through its M5 to M6 vias every 2.7 um, so that
share is one of the analysis's model of a hardened block, and the top can remove it only
by laying cuts where the analysis feeds the current.

Fix
---

The M7 straps now stand in VDD and VSS pairs 0.156 um apart, one pair over the middle of
each partition's supply pins, which the power script finds from the partition's pin
shapes. The pitch is the distance between the two partition columns' middles over 35
(5.471 um, against 5.4 before), so that one pattern serves both columns, and every rail
still lies within 2.74 um of a strap of its net. The bump columns (50 um apart, both nets,
VSS half an M9 pitch east of VDD so that each 16 um pad covers three straps of its net)
stand 4.26 um from both columns' middles. In top-route-11 the M6 between the feed point
and the pair's VDD strap carries 6.4 mA over 0.35 um, about 3 mV.

==============================  =================  =================
Figure (sign-off)               top-route-10       top-route-11
==============================  =================  =================
drop VDD                        3.43% (24.0 mV)    1.75% (12.3 mV)
drop VSS                        2.85% (19.9 mV)    1.76% (12.4 mV)
power (estimate)                513 mW             511 mW
M6 share at the worst node      about 11 mV        about 3 mV
rest of the path                about 13 mV        about 9 mV
setup WNS at SS                 +41.1 ps           +43.8 ps
hold WNS at FF                  +6.4 ps            +4.9 ps
==============================  =================  =================

The power and the drop are estimates, since the partitions count with their own run's
power, which rests on the SRAMs' Liberty power and the project's macro figures. The split
between the M6 share and the rest was taken from the current table and the strap's
resistance, not from node voltages, which the analysis does not write.

Two other changes were tried alongside. A layout with the partition's M6 pin straps
twice as wide (0.576 um) was built but not analysed to the end, since top-route-11 met
the limit without it. A first analysis of top-route-11 by ``--only ir`` counted the
partitions at 0 W (71 mW in all), because it ran without the partition's whole sign-off
beside it; its figures were not used.
