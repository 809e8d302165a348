eco1-1: the counter-read ECO on the routed top
==============================================

The counter-read ECO (``eco/rtl.patch``) was built as the level ``kithara_sme_eco1`` on
a copy of the release layouts of release-1, by ``make layout-kithara_sme_eco1`` at commit
``e129ebd`` (layout sessions on 8 threads, synthesis and the equivalence check on 4).
The frozen top's database, ``build/kithara_sme/final.odb``, was read and left as it was.
Every figure below is from that run unless its row names another.

Logic
-----

The patched top was synthesized with the frozen top's command line, and its netlist was
compared with the frozen layout's netlist in random simulation. Of the 12,410 registers,
the 8 bits of ``u_regs.resp_rdata`` have a new next state and 40 registers are new
(``held_byte``, ``held_low``, ``held_high``). The new registers' cones were copied from
the patched synthesis, with 20 frozen gates reused where a net of the same signature
stood in the layout. The 8 ``resp_rdata`` bits are fed by a read patch in front of their
frozen next state, synthesized alone and checked in the same simulation to give the
patched next state. The ECO's final netlist is equivalent to the patched RTL.

A first run (at ``e4f9971``) copied the new ``resp_rdata`` cone instead, 171 gates over
ten levels, and reused a frozen OR3 that then drove 31 loads. That path missed setup at
SS by 164.8 ps on the routed layout, where the frozen cone had 147.1 ps to spare::

   31   25.7  286.4  181.4  711.7 v _045738_/Y (OR3x1_ASAP7_75t_R)
                            -164.8   slack (VIOLATED)

The read patch keeps the frozen cone. A frozen gate now gives its net to 4 new loads at
most, the patch's frozen next-state inputs get 600 ps of input delay so that they enter
at its last gate, and the repair is held to the patch's cells and nets.

Cells
-----

=======================================  =======================================
Change                                   Count
=======================================  =======================================
scan flops added (SDFHx1)                40
gates added (cones and read patch)       175
clock leaf buffer added (BUFx10)         1 (``clkbuf_eco1``)
repair buffers added                     8
gates swept                              0
register inputs reconnected              8 (``resp_rdata`` D), 1 SI (chain 70)
fillers taken out in the windows         4,161
fillers put back under their own names   3,014
fillers removed                          1,147
new fillers                              89
=======================================  =======================================

The capture registers hang on ``clknet_eco1``, driven from ``clknet_4_13__f_clk_free``,
the net above the counters' leaf ``clknet_leaf_134_clk_free`` (23 of the 64 counter
registers). They joined chain 70 between ``u_tone_dist.ready_q[3]`` and
``u_regs.missing_count[0]``, which grew from 949 to 989 flops. The scan shift check
traced and shifted all 78 chains through the ECO's netlist.

=====================================  ==========  ==========
New leaf against the counters' leaf    SS          FF
=====================================  ==========  ==========
mean arrival after the counters' leaf  7.3 ps      3.7 ps
skew over both leaves                  8.7 ps      5.2 ps
slew at the new leaf's registers       49.4 ps     28.0 ps
=====================================  ==========  ==========

Routing
-------

In the first trial, with every other net free, the router moved 876 nets that the change
did not touch and 4 nets into the partitions. Every net that is not routed again is therefore held as a
special copy of its own shapes during the route and gets its wire back after it. Held
so, 57 pins of new cells had no access point (DRT-0073), since the neighbours' M2 and M3
wires ran over them, so the nets whose wires on M1 to M3 cross a new cell are routed
again too. The route then ended with no violation.

========================================  =====
Nets (DEF of the frozen top against ECO)  Count
========================================  =====
touched                                   763
of them new                               224
of them with changed pins                 82
of them crossing a new cell               457
wires changed, touched                    512
wires changed, not touched                0
H-tree and partition nets changed         0
========================================  =====

Timing
------

Both layouts were extracted with OpenROAD's extractor and timed in the same script.

========================================  ==========  ==========
Slack (func mode)                         frozen      ECO
========================================  ==========  ==========
setup at SS, whole design                 +36.6 ps    +32.2 ps
hold at SS, whole design                  +24.0 ps    +21.5 ps
hold at FF, whole design                  +9.4 ps     +7.9 ps
setup at SS into ``resp_rdata``           +147.1 ps   +41.2 ps
hold at FF into ``resp_rdata``            +34.6 ps    +56.4 ps
setup at SS into ``held_byte``            none        +32.2 ps
hold at FF into ``held_byte``             none        +36.5 ps
========================================  ==========  ==========

The worst hold path at FF is the new scan link into ``held_byte[2][2]`` SI. The shift
mode meets setup by over 2.4 ns and hold as in func. Paths through the CSI banks rest on
their typical-only views and are estimates.

Run times
---------

The times are those of the last make call. Synthesis and the logic patch had run in the
calls before it, whose inputs were the same, and their times are from those calls.

=====================================  ======
Step                                   Time
=====================================  ======
synthesis of the patched top           49 s
synthesis of the read patch, logic     36 s
ECO session                            116 s
of it the repair                       31 s
of it the detailed route               68 s
GDS                                    47 s
extraction                             63 s
timing, func and shift                 15 s
wire comparison                        32 s
equivalence                            20 s
=====================================  ======

What was not checked
--------------------

Sign-off ran only the checks listed below, with a draft ECO configuration whose
``[frozen]`` table holds M8 and M9 and allows the capture registers, ``clkbuf_eco1``,
``resp_rdata`` and ``u_regs.missing_count[0]``. Holding M1 as well failed, in a trial on
the layout of ``1696506``, on 593 new VIA12 cuts into the new cells' pins.

=========  ==================================  ==================================
Check      This layout (``e129ebd``)           Layout of ``1696506``
=========  ==================================  ==================================
frozen     PASS, 10 of 10 items                PASS, 10 of 10 items
placement  PASS, 4 of 4 items                  PASS, 4 of 4 items
routing    not finished                        PASS, 6 of 6 items
slack      not finished                        PASS, 36 of 36 items
=========  ==================================  ==================================

The layout of ``1696506`` had the repair aimed at 30 ps and the read patch without its
input delay. Its sign-off read setup +4.2 ps and hold +8.3 ps::

   figures: wire_length_um=6.9618e+05 period_ns=0.7407 setup_slack_ns=0.004173 hold_slack_ns=0.008275

On this layout the routing and slack checks were ended twice by the machine running out
of memory, and later runs of them stopped at once with exit 143, so neither has a verdict.

The bench with the ECO's own tests, mutants, crossings, the rule deck, LVS, IR drop and
the remaining checks were not run on this layout. On the layout of ``1696506``, the
equivalence check of a copy of the netlist with one patch gate changed from OR2 to AND2
found the difference but ended with no answer (2) after 17 minutes, since the gate feeds
only registers, and the check of the ECO's netlist against the frozen RTL also ended with
no answer. Neither was run again on this layout.
