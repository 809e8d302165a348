top-route-12: the top around the gated SRAMs of release 1.3
============================================================

The top was laid out again at the frozen outline and floorplan, around the partitions of
release 1.3, whose SRAM clocks are gated (specification, Power, P1). The CSI banks of the
spine are gated too. Every run below is ``make gds-kithara_sme timing-kithara_sme`` at 8
threads, and the final one is that of commit ``1307c71``.

First route
-----------

The first route left 62 violations after 13 rounds, where release 1.2's top had none:

.. code-block:: text

   Violations left: 52 Short on M6, 5 Lef58EolKeepOut on M4, 2 Corner Spacing on M4,
   2 Metal Spacing on M6, 1 Short on M2.
   [WARNING DRT-9910] 62 violations are left after 13 rounds; this call does not close the route.

All of them lay in the spine's east part (x 271 to 283 um, y 160 to 212 um), over the
schedule's entries, and the M6 ones beside the M6 pads of the grid's via stacks from the
M5 straps to M7, which stand every 5.47 um across the spine and take an M6 pad in every
row. The cell density of that region was that of release 1.2 (996 um2 of cells in a box
of 1,320 um2 in both), so the placement did not crowd it more. A second detailed route
on the routed database still left 54 M6 shorts, so more rounds were no cure.

Three trials from the repaired placement took the global router's M6 capacity down:

=======================================================  ==============================
Trial                                                    Detailed route
=======================================================  ==============================
none (the first route)                                   62 violations
M6 at half capacity over the violations' box only       0 violations
M6 at 70% over the whole die                             131 violations, still falling
M6 at half capacity over the whole spine                 0 violations
=======================================================  ==============================

The flow now leaves half of M6 in the spine (between the partition rows, the die's full
width) to the via stacks, a region that it takes from the partitions' places rather than
from coordinates.

Clock balance
-------------

With the SRAMs behind their gates, the partition's timing view gives a register as its
latest clock path (188.0 ps at SS, against 237.5 ps in release 1.2, where an SRAM clock
pin was the latest). The top's balance had taken the partitions' mean register latency as
that path less 34 ps, so it took 154.0 ps. Flat timing of the first layout gave the
partitions' registers 180.4 ps after their tap on average, so the spread is now 7.6 ps.
With that figure the branch of the top's registers came out 12.6 ps early by the flow's
estimate, just past the half step of 12.5 ps, and one delay buffer was added; it moved
the branch by 38 ps, and flat timing then gave the top's registers 23 ps after the
partitions' and 56.3 ps of skew. The delay buffers at the branch roots moved their
branches by 28 to 38 ps in this and the earlier trials, so the step is now 30 ps.

==============================================  ===============  ===============
Flat timing at SS (own check)                   spread 7.6 ps,   spread 7.6 ps,
                                                step 25 ps       step 30 ps
==============================================  ===============  ===============
partitions' registers, mean                     347.2 to 350.0   344.0 to 345.5
top's registers, mean                           371.8            335.9
skew over all registers                         56.3 ps          25.3 ps
latest insertion delay                          414.5 ps         378.9 ps
==============================================  ===============  ===============

Result
------

=====================================  ====================  ====================
Figure                                 release 1.2 (top-     top-route-12
                                       route-11 layout)
=====================================  ====================  ====================
router violations                      0                     0
flow setup WNS at SS                   +46.6 ps              +43.8 ps
flow hold WNS at FF                    +9.2 ps               +8.0 ps
sign-off setup WNS at SS               +43.8 ps              +41.7 ps
sign-off hold WNS at FF                +4.9 ps               +7.0 ps
flat skew at SS (own check)            45.2 ps               25.3 ps
=====================================  ====================  ====================

The sign-off figures of top-route-12 come from a whole sign-off run of the working tree
at ``1307c71`` that was stopped once its timing checks had passed (slack, corners,
parasitics, electrical, crossings, lvs and the function checks up to equivalence), so
that the release run could have the machine. Its timing sessions also gave the port
references that the ECO level keeps (``constraints/kithara_sme_eco1.references.tcl``).
The power, drop, drc and the bench-based checks of this layout are in the release record
(release-1-3). Figures on SRAM paths are estimates, since the SRAM views are typical only.
