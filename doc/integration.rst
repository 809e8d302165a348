Integration notes
=================

``kithara_sme`` is handed over as one hardened block. It holds four copies of the
hardened partition ``ksme_chain`` in a 2x2 grid around a horizontal spine, and it takes
its power from bumps over its own M8 and M9 mesh. You give it two clocks, two resets,
the bumps and the neighbors of its ports, and it needs nothing else from the SoC. Its
ports and registers are given in the interface specification, its behaviour in the
specification, and the delays at its ports in Timing budgets.

The figures below come from the release run (release-1 in ``runs/``), whose layouts
were built from an empty build folder at the frozen outline given next. Each measured
figure stands in a table row with the run that made it.

Outline and layers
------------------

==================  ======================  =======================================
Level               Die (um)                Layers
==================  ======================  =======================================
``ksme_chain``      181.44 x 148.50         signals M2 to M6, clock M4 to M6, supply
                                            pins on M6
``kithara_sme``     372.924 x 377.19        signals M2 to M7, clock M6 and M7,
                                            power mesh on M8 and M9
==================  ======================  =======================================

The partition's core is 179.28 x 146.34 um inside a margin of 1.08 um. The top's die
holds two partitions and a 10.044 um channel from west to east, and two partitions and
an 80.19 um spine from south to north, so the spine runs from y = 148.50 to 228.69 um.
The lower pair (``u_chain0`` SW, ``u_chain2`` SE) is placed R0 and the upper pair
(``u_chain1`` NW, ``u_chain3`` NE) MX, so that every partition's pins face the spine.
The block uses every layer up to M9 over its whole area, so your signals do not cross
it.

Ports and pins
--------------

Every top-level port lies on the edge and in the band below. A band is measured from
the spine's bottom edge, and the north and south pins lie in the channel between the
partitions (x = 181.44 to 191.484 um).

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 14 12

   * - Ports
     - Edge
     - Band
     - Layers
     - Clock
   * - ``clk``
     - west
     - 40 um, the spine's middle
     - M6
     -
   * - ``rst_n``, ``tone_*`` of receive chains 0 and 2
     - west
     - 1 to 11 um
     - M4, M6
     - ``clk``
   * - ``rxbus_in``, in bit order
     - west
     - 12 to 68 um
     - M4, M6
     - ``clk``
   * - ``tone_*`` of receive chains 1 and 3
     - west
     - 69 to 79 um
     - M4, M6
     - ``clk``
   * - ``desc_*``
     - east
     - 1 to 11 um
     - M4, M6
     - ``clk``
   * - ``rxbus_out``, in bit order
     - east
     - 12 to 68 um
     - M4, M6
     - ``clk``
   * - ``rpt_*``
     - east
     - 69 to 79 um
     - M4, M6
     - ``clk``
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
     - north
     - channel
     - M5, M7
     - ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - channel
     - M5, M7
     - ``clk``, and ``ring_clk`` for bit 77

Inside the block every partition has its signal pins on its spine-facing edge,
alternately on M4 and M6, one track inside the edge. The inputs from the west part of
the spine (scan, reset, configuration, NDP control and tones) take the western half,
the peak lanes, tap writes, status and scan outputs the eastern half, and ``clk`` the
middle of the edge on M6. Its supply pins are its M6 straps, 0.288 um wide, a VDD and
VSS pair every 5.4 um over its core.

The top's port budgets count from the mean clock arrival at the block's registers, so
your registers on the other side of a port must be clocked with that mean. The budgets
of both levels and their derivation are in Timing budgets, sections Top-level ports and
Per-partition budgets.

The hand-off constraints name the register whose clock arrival stands for that mean
(``-reference_pin``). The ECO level's constraints name the frozen top's registers
(``u_schedule.g_entry[51].u_entry.payload[25]`` for ``clk`` and
``u_ring.u_station.ring_out[5]`` for ``ring_clk``, picked with every corner loaded). An
integration that closed its timing on the frozen top's budgets therefore keeps them
when it takes the ECO level.

Clocks
------

=============  ==========  ===========  ===================================================
Clock          ``func``    ``shift``    Enters
=============  ==========  ===========  ===================================================
``clk``        740.7 ps    5,000 ps     west edge, at the spine's middle
``ring_clk``   4,000 ps    5,000 ps     north edge, in the channel between the upper pair
=============  ==========  ===========  ===================================================

``clk`` and ``ring_clk`` are asynchronous to each other, and every path between them
ends on a synchronizer or on data held behind one. The shift clocks are the same two
ports run at 5 ns with ``scan_en`` at 1. No other clock enters the block.

``clk`` drives a scripted H-tree on M6 and M7 at double spacing. Its root buffer stands
2 um inside the west edge on the spine's center line, and the trunk runs east along
that line to a buffer west of the CSI bank row, whose output net is the H-tree's
center. From there two buffers on the die's vertical center line serve the lower and
the upper pair, and a buffer in the spine row beside each partition's ``clk`` pin
drives that pin. The center is thus the common point of a lower and an upper
partition's clocks, and a pair's buffer that of the two partitions in the pair. A third
branch serves the top's own registers from just above the bank row, and it is delayed
until those registers are clocked with the partitions' registers on average.
``ring_clk`` has a plain tree from its port.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (own clock check, both levels flat)
     - SS
     - FF
     - Run
   * - root to the partitions' ``clk`` pins (H-tree)
     - 178.5 to 179.3 ps
     - 122.1 to 122.8 ps
     - release-1
   * - tap spread
     - 0.8 ps
     - 0.7 ps
     - release-1
   * - root to the registers, earliest to latest
     - 375.7 to 422.5 ps
     - 242.5 to 281.1 ps
     - release-1
   * - skew over all registers
     - 46.8 ps
     - 38.6 ps
     - release-1
   * - root to the 60 macro clock pins
     - 398.7 to 429.4 ps
     - 255.1 to 275.0 ps
     - release-1

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring station. Both are active
low and asynchronous. Each enters a two-stage synchronizer in the top, and the design
resets synchronously behind it, so the clock of each domain must run while its reset is
low. Hold each reset low for at least two cycles of its clock, because a shorter pulse
can be missed by the synchronizer.

The two resets are independent, and you may assert and release them in any order. The
core reset reaches the partitions one register later than the top's logic, and each
synchronizer stretches its reset. After ``rst_n`` rises the partitions fill their
twiddle tables before ``STATUS[0]`` reads 1, and after ``ring_rst_n`` rises the ring
station waits for idle bytes before it takes a frame. The specification gives both
counts exactly, in its sections Resets and Register ring. A ring access to a core register while the core is
in reset completes with the error bit set. A typical bring-up releases both resets,
waits for ``STATUS[0]`` over the ring, loads the sign table between setting and
clearing ``SIGN_UPDATE``, loads the schedule, and then sets ``CTRL.run``.

Register ring
-------------

The block is station 3 of your 8-bit register ring at 250 MHz. It forwards every byte
that is not part of a frame for it with one ``ring_clk`` cycle of delay and drives
``ring_out`` to 0x00 while the ring is in reset. Your ring master must time out and
resend a frame that a ring reset cut short. The frame format is in the specification,
section Register ring.

Receive bus
-----------

The 520-bit receive bus crosses the spine from west to east in exactly three ``clk``
cycles, through its entry registers at the west end, center registers in the spine's
middle and exit registers at the east end, with no logic, reset or valid bit. You drive
``rxbus_in`` and take ``rxbus_out`` within the budgets of Timing budgets, section
Top-level ports. The flat timing of each stage is in Timing budgets, section
Per-partition budgets.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is enabled while ``scan_en``
is 1. In ``shift`` you hold ``scan_en`` at 1 and run both clocks at 5 ns. No chain
mixes ``clk`` and ``ring_clk``. A scan flip-flop has only an inverting output, so a
chain of odd length inverts and one of even length does not.

==================  =============================  ==========  ============  =======
Chains              Ports                          Flip-flops  Clock         Inverts
==================  =============================  ==========  ============  =======
partition c, 0      ``scan_in[16c]``               502         ``clk``       no
partition c, 1-15   ``scan_in[16c+15:16c+1]``      501 each    ``clk``       yes
top, 64-76          ``scan_in[76:64]``             949 each    ``clk``       yes
top, 77             ``scan_in[77]``                73          ``ring_clk``  yes
==================  =============================  ==========  ============  =======

Chain k goes from ``scan_in[k]`` to ``scan_out[k]``. The lengths are those of the
project's scan check on the release layouts (release-1), which shifted all 78 chains,
so a load takes 949 shift cycles. The scan ports' budgets in each mode
are in Timing budgets, section Scan ports.

When you switch ``scan_en`` between shift and capture, it must reach its new value at
the port at least the settling time below before the next rising edge of ``clk``,
counted as the port budgets count it from the mean clock arrival at the registers, so
that every scan flip-flop and clock gate of both levels has taken it. The settling time
is the shift period less the input delay of 2,000 ps and the setup slack that sign-off
gives the path. The latest end is a partition's ``scan_en`` pin, timed through the
partition's view. The 73 flip-flops on ``ring_clk`` take ``scan_en`` within one shift
period, the bound of the crossing between the clocks.

==========  ===============  =====================================  ==============
Corner      Settling time    Latest end                             Run
==========  ===============  =====================================  ==============
SS          1,694.1 ps       ``u_chain0/scan_en``                   scan-enable-1
TT          1,204.6 ps       ``u_chain0/scan_en``                   scan-enable-1
FF          952.6 ps         ``u_chain0/scan_en``                   scan-enable-1
==========  ===============  =====================================  ==============

Power
-----

The top expects one bump of each net every 50 um in both directions. VDD rows stand at
y = 12.5 + 50k um and VSS rows 25 um above them, and the VSS columns stand half an M9
pitch (3.125 um) east of the VDD columns. The columns are fitted to the partitions'
supply-pin middles (the middles of their M6 straps), which lie 191.484 um apart in the
west and the east partition column. Four bump pitches span 200 um, so the west middle
line lies 4.258 um east of a VDD column and the east one 4.258 um west of one. Each
bump is a 16 um pad that joins the three M9 straps of its net under it. The power stage
of the top's flow prints the columns and writes the bumps as feed points, which the
top's sign-off configuration carries.

=====  ==========  =====  =========  ============  ========================================
Layer  Direction   Width  Pitch      Nets          Joins
=====  ==========  =====  =========  ============  ========================================
M7     vertical    0.544  5.471 um   VDD and VSS   the spine's rails, the partitions' M6
                                                   pins and the CSI banks' M4 pins
M8     horizontal  2 um   6.25 um    each net      the M7 pairs
M9     vertical    2 um   6.25 um    each net      the M8 straps and the bumps
=====  ==========  =====  =========  ============  ========================================

The M7 straps stand in VDD and VSS pairs 0.156 um apart over the whole die, and one
pair straddles each partition column's middle line. Their pitch divides the 191.484 um
between the two lines into 35, the nearest to 5.4 um. The straps of the two nets
alternate on M8 and M9, 3.125 um apart.

Static IR drop is limited to 3% per rail from the bumps inward, shared out as 2.0% for
the top (bumps to the partitions' pins and the top's cells) and 1.0% inside a partition.
Whatever your package and your own grid drop before the bumps lies outside both shares.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Level
     - Share
     - Drop and power (estimates)
     - Run
   * - ``ksme_chain``, from its M6 pins
     - 1.0%
     - 0.45%, 110.1 mW
     - release-1
   * - ``kithara_sme``, bumps to the partitions' pins and the top's cells
     - 2.0%
     - 1.75% VDD, 1.76% VSS, 510.8 mW
     - release-1

The top's worst nodes lie at the partitions' supply pins. The drop analysis feeds a
hardened block's current into the middle of each of its pin shapes, which is why the M7
pairs stand over the partitions' middle lines (run record top-route-11). If your own
analysis spreads the partitions' current over their straps, expect a lower figure.

Figures that rest on the typical-only SRAM views
------------------------------------------------

The kit's SRAM views are typical only, so the macros' timing is derated by 10% and their
power comes from those views. These figures are estimates for that reason:

* every IR drop and power figure above;
* the sign-off worst slack of each level (partition setup +7.1 ps and hold +8.7 ps, top
  setup +43.8 ps at SS and hold +4.9 ps at FF, release-1), since both cover the macros'
  paths;
* the class ``rest`` of the flat timing (Timing budgets, section Per-partition
  budgets), which holds the macros' paths.

Open items
----------

* The rule deck runs, as the sign-off command draws them, on a fifth of each level's
  10 um windows (289 of the top's 1,444 in one run). Runs under further seeds reached at
  least 157 of the partition's 285 windows (8 draws) and 781 of the top's 1,444 (9
  draws) with no violation outside the stock blocks' rules; the windows that no draw
  reached were not checked (release record 1.1, section The rule deck over more of each
  die).
* The SRAMs' views are typical only, so every timing figure on an SRAM path and every
  power and drop figure is an estimate.
* Of the mutants that sign-off draws, 4 of 30 and 5 of the 20 in control logic survive
  the bench at the partition, and 2 of 30 and 1 of 20 at the top. The bars (85% and 70%)
  are met. The verification guide gives, for each survivor, why the top's ports cannot
  see it. That rests on reading the RTL and on port traces of the bench's runs, and no
  formal proof was run.
