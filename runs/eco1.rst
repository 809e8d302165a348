eco1: the counter-read ECO on the routed top
============================================

The ECO level ``kithara_sme_eco1`` makes byte reads of the four event counters coherent
(interface specification, section Counter reads) as a scripted stage on the routed
database of the frozen top of release 1.1 (``build/kithara_sme/final.odb``, final DEF
``20f0b072``). The frozen RTL and scripts are unchanged. ``eco/rtl.patch`` and
``eco/bench.patch`` are applied to a copy of ``rtl/`` and ``tb/``, and
``make layout-kithara_sme_eco1`` builds the ECO from that copy. The figures below are
those of the ECO built at ``a65dc92`` on the frozen levels of this session's build,
whose final DEFs repeat top-repeat-1 (chain ``66fbd9a8``, top ``20f0b072``). The ECO's
final DEF is ``8573175c``.

The change
----------

A synthesis of the patched top with the frozen settings was compared with the frozen
layout's netlist, register by register, in random simulation (16,384 patterns a net,
leaves named alike in both):

==============================================  =======================================
Item                                             Result
==============================================  =======================================
registers compared                               12,410
new registers                                    40 (``u_regs.held_byte[4][8]``,
                                                 ``held_low[4]``, ``held_high[4]``)
registers with a new next state                  8 (``u_regs.resp_rdata[7:0]``)
new gates                                        175 (new registers' cones and the read
                                                 patch in front of ``resp_rdata``)
frozen gates whose outputs the new gates use     20
frozen gates copied rather than given more       7
than 4 new loads
frozen gates left dead and removed               0
==============================================  =======================================

The read patch is synthesized alone with the frozen settings, its frozen next-state
inputs given 600 ps of input delay so that they enter at its last gate. A copy of the
patched synthesis's own cone into ``resp_rdata`` had 171 gates on 10 levels and missed
setup at SS by 165 ps on the release database, where the frozen cone had 147 ps to spare.

The stage (``flow/kithara_sme_eco1``) then does the following, with every frozen
instance held:

* It creates the 216 cells: 175 gates, the 40 registers as scan flops, and the clock
  buffer ``clkbuf_eco1`` (``BUFx10_ASAP7_75t_L``, the master of the counters' leaf
  driver). The buffer is driven from ``clknet_4_13__f_clk_free``, the net above the leaf
  that clocks most counter registers (``clknet_leaf_134_clk_free``, 23 of 64). No
  existing leaf takes a new sink.
* It removes fillers only in a window around each new cell's place. The window grew from
  4 um by 3 rows to 20.2 um by 24 rows until the freed sites held the new cells three
  times over. 1,118 fillers were removed and 64 put back around the legalized cells, and
  every other instance stayed locked.
* It repairs the patch alone (every frozen cell and untouched net held), with 50 ps of
  setup margin on the placement's estimate. The repair added no cell.
* It stitches the 40 registers into the nearest ``clk`` chain, chain 70, between
  ``u_regs.report_count[13]`` and ``u_regs.report_count[15]``: 949 flops before, 989
  after.
* It routes only the touched nets, incrementally. Every other net's wires are held as
  special copies while the router runs. A touched net is one whose pins changed or whose
  M1 to M3 wires pass within 0.1 um of a new cell. The H-tree's nets and the nets into
  the partitions keep their wires even where they cross a new cell. A first pass keeps
  the touched nets off the tracks beside the clock tree's wires on M4 to M7, and a
  second pass without those blockages mends what they left (below, Clock tree loads).

Two faults were found on the release 1.1 database that the release 1.0 database had not
shown, and each was fixed in the stage:

================================================  =========================================
Fault                                              Fix
================================================  =========================================
four scan nets of ``u_chain1`` (``net1886``,       nets into the partitions and the H-tree
``net1906``, ``net1918``, ``net1921``) crossed     keep their wires; the router takes the
new cells and were routed again, so the wire       new pins around them
comparison failed
five end-of-line violations on M2 at              nets whose lower wires end within 0.1 um
``held_byte[2][6]`` and ``held_byte[0][3]``,      of a new cell are routed again too
where held wires ended beside the new pins
``resp_rdata[5]`` at -2.4 ps setup at SS           repair margin 30 to 50 ps, and the read
                                                   patch's shallower entry (above)
================================================  =========================================

Wires
-----

The wire comparison (``make wires-kithara_sme_eco1``, ``reports/wires.txt``) reads the
frozen and the ECO's DEF:

.. code-block:: text

   wires: nets before 60201, after 60417
   wires: nets added 216, removed 0
   wires: nets the change touches 884
   wires: nets whose wires changed 607: touched 607, untouched 0
   wires: of these, nets that only cross a new cell 514
   wires: held nets 1087 (rules htree_rule, masters ksme_chain), changed 0
   wires: special nets unchanged
   wires: PASS

The first routing pass ends with 78,769 violations, nearly all of them between the
blockages and held wires that lie inside them. The second pass leaves no violation, and
no antenna violation was found.

Clock tree loads
----------------

The ECO's first whole sign-off run (release-1-1) missed its setup goal at SS, +40.6
against +42.8 ps, on ``rpt_tready`` into ``u_packer.rpt_tdata[6]``. The path's data
delays were the frozen top's. Every register's clock arrived 2.5 to 7 ps later than on
the frozen top, and the mean clock arrival at SS, which the port budgets count from,
had moved by +4.5 ps (382.9 to 387.5 ps, 12,377 sinks). The trunk's nets kept their
wires, but their capacitance in sign-off's SPEF had grown: ``clknet_0_clk_gates`` by
4.1 fF of coupling to ``net7072`` alone (to 27.6 fF), and the trunk's delay-line nets
``clk_delay0_net`` to ``clk_delay2_net`` and ``clk_top`` by 0.2 to 0.5 fF each, from new
ECO nets and from long nets that cross a new cell and had been routed again on the track
beside them. The fix keeps the touched nets off those tracks in a first routing pass.

========================================  ============  ============  ============
Figure at SS (sign-off ``slack``)          frozen top    ECO, before   ECO, after
========================================  ============  ============  ============
mean clock arrival of ``clk``              382.9 ps      387.5 ps      382.8 ps
late arrival at the budgets' reference     410.7 ps      416.6 ps      412.5 ps
setup WNS                                  +43.8 ps      +40.6 ps      +41.6 ps
hold WNS                                   +4.9 ps       +7.3 ps       +6.7 ps
========================================  ============  ============  ============

The reference registers were ``u_rxbus.entry_q[239]`` on the frozen top,
``u_tone_dist.u_sign_table.g_group[11].u_group.codes[18]`` before the fix and
``u_schedule.g_entry[6].u_entry.payload[7]`` after it.
The mean is now the frozen top's within 0.1 ps, but the input budgets' reference, the
register nearest the mean, is another one whose late arrival is 1.8 ps later, and the
worst path (``rpt_tready`` into ``u_packer.skid_data[64]``) ends 2.2 ps short of the
frozen top's. Its data and capture clock differ from the frozen top's by under 1 ps. The
goal allows 1 ps. The next section gives how the ECO keeps the frozen top's budgets.

Port budgets
------------

The port budgets count from a reference register, the one nearest the mean clock
arrival, which each timing session picks on the layout it reads. The ECO's sessions
picked other registers than the frozen top's at every corner (at SS
``u_schedule.g_entry[6].u_entry.payload[7]`` for ``u_rxbus.entry_q[239]``), and so did
its hand-off constraints (``u_schedule.g_entry[6].u_entry.window_length[4]`` for
``u_rxbus.entry_q[78]``). An ECO would thus hand chip integration changed budgets for
unchanged paths, and sign-off measured the unchanged path from ``rpt_tready`` 2 ps
short.

The ECO level now keeps the frozen top's budgets. ``scripts/port_references.py`` reads
the reference registers of the frozen top's sign-off run (one session a corner) and of
its hand-off constraints (every corner loaded) into
``constraints/kithara_sme_eco1.references.tcl``. The constraints count the budgets from
those registers where ``PORT_REFERENCES`` names the file: the ECO's sign-off modes, its
timing reports, its flow check and its hand-off sessions. The ECO stage keeps the top's
own pick on its placement estimate. A first try that gave the ECO stage the frozen picks
too changed the stage's repair of the patch, and its fill stopped on a resized cell. The
ECO's layout therefore stays ``8573175c``. ``make release`` and ``make signoff`` check the
file against the frozen top's run. ``make handoff`` checks the every-corner pick against the
frozen top's hand-off constraints. The check fails on a file that names another register
(``make check-port-references-bad``).
Without the variable the constraints pick as before, and the top rebuilt to the same
final DEF (``20f0b072``).

Sign-off's ``slack``, ``sdc``, ``clocks``, ``constrained``, ``exceptions`` and
``electrical`` checks passed on ``8573175c`` with the frozen picks (run eco-ref2, at
``a1b57da``):

========================================  ============  ============  ============
Figure (sign-off)                          frozen top    ECO, own      ECO, frozen
                                                         pick          picks
========================================  ============  ============  ============
late arrival at the SS reference           410.7 ps      412.5 ps      410.4 ps
setup WNS (SS, ``rpt_tready`` paths)       +43.8 ps      +41.6 ps      +43.6 ps
hold WNS (FF)                              +4.9 ps       +6.7 ps       +4.4 ps
========================================  ============  ============  ============

Setup is now 0.2 ps under the frozen top's, inside the goal's 1 ps. No patch path is among
the five worst paths of ``clk`` that the SS report lists; the fifth is at +48.3 ps. Hold
at FF is now measured from the frozen top's FF reference register. Its worst path is the
frozen top's (``rxbus_in[199]`` into ``u_rxbus.entry_q[199]``), 0.5 ps under it and above
the goal of +2.9 ps.

Clock leaf
----------

==========================================  ============  ============
Figure (``make clock-report-kithara_sme_eco1``)  SS            FF
==========================================  ============  ============
counters' leaf, mean arrival (30 sinks)      376.1 ps      234.1 ps
new leaf, mean arrival (40 sinks)            382.9 ps      237.4 ps
new leaf after the counters' leaf            6.8 ps        3.3 ps
skew over both leaves                        8.0 ps        4.6 ps
new leaf's largest clock slew                47.7 ps       27.2 ps
==========================================  ============  ============

Timing
------

The ECO's layout and the frozen one, extracted as the top is and timed by the flow's
timing stage (``reports/timing_eco1_*.txt`` and ``timing_frozen_*.txt``). The patch
columns are the worst paths into the new and changed registers.

=====================  ============  ============  ============  ============
Figure (ps)            frozen SS     ECO SS        frozen FF     ECO FF
=====================  ============  ============  ============  ============
setup WNS, ``func``    +46.6         +46.7         +162.0        +162.0
hold WNS, ``func``     +20.5         +20.6         +9.2          +9.0
patch setup            +154.9        +94.1         +437.4        +385.2
patch hold             +83.8         +70.0         +35.7         +30.4
setup WNS, ``shift``   +2,431.8      +2,432.1      +2,674.9      +2,675.1
=====================  ============  ============  ============  ============

The worst patch path at SS runs from ``u_regs.dec_addr[0]`` through the read patch into
``u_regs.resp_rdata[2]`` (+94.1 ps; before the ECO, ``dec_addr[5]`` into
``resp_rdata[2]`` at +154.9 ps). The worst capture path at FF for hold is
``u_regs.skip_count[14]`` into ``u_regs.held_byte[0][6]`` (+30.4 ps), so no hold buffer
was needed.

In the build of ``d24cdd0`` the design's hold WNS at FF fell from +9.2 to +7.5 ps at a CSI bank's write-data input
(``u_csi_store.g_chain[2].g_bank[0]``). That bank's clock buffer ``clkbuf_bank_4`` hangs
on the same net as ``clkbuf_eco1``, whose input adds to that net's load, so the bank is
clocked slightly later. This is the cost of the new leaf that the review asked for (E2).

Goals
-----

The ECO level's goals (``signoff/kithara_sme_eco1.toml``) are derived as follows.

* Cells added, 216 to 264: the 216 cells of the patch, and one hold buffer for each of
  the 40 capture registers and each of the 8 changed ``resp_rdata`` registers, since the
  capture path is one gate long at FF (review finding E4).
* Cells removed, moved and resized: none. The patch makes no frozen gate dead, and
  every frozen instance is held.
* Nets rerouted, at most 855: the nets that the first pass of the stage on this
  database touched. The pass recorded here touched 883, of which 610 changed their
  wires (the sign-off's count is in its figures below).
* Setup WNS at least +42.8 ps: the frozen top's sign-off figure on this layout,
  +43.8 ps (top-route-11, whose final DEF is this one), less 1 ps for the extraction of
  the rerouted neighbours, which moved the flow's SS figure by 0.2 ps.
* Hold WNS at least +2.9 ps: the frozen top's +4.9 ps, less the 1.7 ps that the new
  leaf's load takes from the CSI bank at FF, and 0.3 ps more for the rerouted
  neighbours.
* Die area 140,662 to 140,664 um2: the frozen die, 372.924 x 377.19 um.
