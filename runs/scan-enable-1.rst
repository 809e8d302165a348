scan-enable-1: scan_en timed in the shift mode
===============================================

Both levels held ``scan_en`` at 0 in ``func`` and at 1 in ``shift`` by case analysis, so
its input delay timed nothing, and the paths from the port to the 44,674 scan enable
and test enable pins (8,040 in each partition, 12,514 in the top) were never checked,
although the tester switches ``scan_en`` between shift and capture. The partition's
timing views were written with it held at 0 too, so they had no arcs on ``scan_en``.

Every run below is at 6 threads, on the layouts of ``84d0f51``.

Fix
---

The shift constraints leave ``scan_en`` free, and ``func`` keeps it at 0. The
partition's views are written with it released, so that they carry its setup and
hold arcs, for example at SS:

.. code-block:: text

   pin("scan_en") {
     timing() {
       related_pin : "clk";
       timing_type : setup_rising;
       rise_constraint(template_6) {
    values("307.31,308.07,308.83,310.34,312.68,316.7,322.85,329.72",\

Apart from those arcs, the views are those that the partition gave before, to 0.001 ps.
The shift timing stage of each level writes ``reports/scan_enable.txt``: at each corner
the worst setup and hold slack from ``scan_en``, the delay from the port to the end of
the worst setup path, and the settling time (the period less the input delay and the
setup slack), at the top also by capture clock and into the partitions.

Buffer trees
------------

The partition's flow builds a tree of its own on ``scan_en`` after the scan stitching,
and the top's slew repair buffers the net with its case analysis lifted:

==========  ==========  ==================  =======  ===================================
Level       Buffers     Levels of buffers   Fanout   Ends
==========  ==========  ==================  =======  ===================================
partition   336         5                   <= 32    8,017 scan flip-flops, 23 clock gates
top         698         18                  <= 45    12,410 scan flip-flops, 104 clock
                                                     gates, 4 partitions
==========  ==========  ==================  =======  ===================================

The top's tree is the slew repair's, a chain rather than a balanced tree: its worst
path passes 15 buffers, most of them 70 to 110 ps at SS, with fanouts of 3 to 34 and
slews up to 126 ps, and reaches a clock gate of the sign table 1,353 ps after the port
(layout of ``849eef5``). The partition's tree takes 290 ps.

Results
-------

.. code-block:: text

   scan_en, input delay 2000.0
   corner  ends          setup     hold    delay settling  setup end; hold end
   ss      all          1344.2     52.2   1077.1   1655.8  u_chain0/scan_en; u_tone_dist.tone_out_index[25]$_DFF_P_/SE
   ss      ring_clk     1895.7        -    656.7        -  u_ring.u_station.u_core_ready_sync.sync_meta$_DFF_P_/SE; -
   ss      partitions   1344.2    420.9   1077.1   1655.8  u_chain0/scan_en; u_chain2/scan_en

======  ========================================  ========================================
Corner  partition: setup / hold / delay /         top: setup / hold / delay / settling
        settling
======  ========================================  ========================================
SS      +2,186.6 / +135.6 / 290.1 / 563.4 ps      +1,344.2 / +52.2 / 1,077.1 / 1,655.8 ps
TT      +2,331.1 / +93.6 / 219.5 / 418.9 ps       +1,833.4 / +42.1 / 736.8 / 1,166.6 ps
FF      +2,406.1 / +69.5 / 187.4 / 343.9 ps       +2,089.4 / +37.3 / 555.2 / 910.6 ps
======  ========================================  ========================================

The partition's worst setup end is the test enable of ``g_engine[1].u_engine.u_gate``,
the top's a partition's ``scan_en`` pin through its view, whose own tree and setup time
come after the 1,077 ps at SS. The 73 flip-flops on ``ring_clk`` are held to the
crossing's bound of one shift period, with 1,895.7 ps to spare at SS. The top's TT row
comes from its timing stage run with all three corners loaded, since the flow times
the top at SS and FF.

Sign-off (``signoff run signoff/kithara_sme.toml --only slack``, 36 of 36 passed) times
the same paths 38 to 42 ps tighter:

======  ==============================  ===============================
Corner  setup slack from ``scan_en``     settling time
======  ==============================  ===============================
SS      +1,305.9 ps                     1,694.1 ps
TT      +1,795.5 ps                     1,204.6 ps
FF      +2,047.4 ps                     952.6 ps
======  ==============================  ===============================

Its worst end is ``u_chain0/scan_en`` at every corner, and its least hold from
``scan_en`` is +37.7 ps at FF, on ``u_tone_dist.tone_out_index[25]/SE``. The integration
notes give sign-off's settling times.

No path from ``scan_en`` misses. The flow's ``shift`` tables:

==============================  ====================  ====================
Flow timing, ``shift``          ``scan_en`` at 1      ``scan_en`` free
==============================  ====================  ====================
partition setup WNS SS/TT/FF    +1,079.3/+1,126.2/    +1,079.3/+1,126.2/
                                +1,152.2              +1,152.2
partition hold WNS SS/TT/FF     +26.7/+14.3/+1.1      +26.7/+14.3/+1.1
top setup WNS SS/FF             +2,444.1/+2,675.0     +1,344.2/+2,089.4
top hold WNS SS/FF              +11.7/+6.9            +14.5/+0.7
==============================  ====================  ====================

The partition's layout is the same in both columns. The top's "at 1" column is the
layout of ``849eef5``. With the views' new arcs the top's setup repair took another
course from its second round, so its layout at ``84d0f51`` differs. Its hold at FF (+0.7 ps)
is a functional path into a CSI bank's ``wd_in[8]``, an SRAM path and so an estimate,
and ``func`` gives the same figure. The setup WNS at SS of the top is now the
``scan_en`` path.

Not checked
-----------

The top's scan enable tree was left as the slew repair builds it, since its paths meet
the budget. A tree of its own, as the partition has, would shorten the settling time.
No sign-off was run on the partition with these constraints, nor a whole sign-off of
either level. The hand-off's timing model of the top is still written with
``scan_en`` held at 0, so it has no arcs on ``scan_en``.
