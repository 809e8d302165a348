port-references-1: parasitics before constraints in every timed stage
======================================================================

The port constraints of both levels name the register whose clock arrival the port
budgets count from (``-reference_pin``), the one nearest the registers' mean arrival,
and they pick it while they are read. Sign-off and the hand-off sessions read the
parasitics first. The flow's timing stage of both levels, the partition's clock, route
and ECO stages, the top's clock, repair and route stages, the clock reports and the ECO
level's sessions read the constraints first, so they picked the register on bare pins.

Every run below is at 6 threads. The build of ``6744aad`` gave release 1.3's layouts
byte for byte (partition final DEF ``9cac1df9``, top ``83a5f4cd``, ECO ``0937d973``),
so the "before" figures are release 1.3's.

Cause
-----

Each stage's input database was opened twice, with the constraints read before and
after the stage's parasitics, and the pick was written by ``report_port_references``.
The offset is the picked register's rising arrival, midway between early and late,
less the mean over the registers:

.. list-table::
   :header-rows: 1
   :widths: 24 8 44 12 12

   * - Stage (parasitics)
     - Order
     - Register on ``clk``
     - SS offset
     - FF offset
   * - partition clock, route (estimate)
     - before
     - ``g_engine[0].u_engine.g_twiddle[2].u_cmult.high_im[15]``
     - -1.5 ps
     - -0.3 ps
   * -
     - after
     - ``g_engine[1].u_engine.pipe_index[6][1]``
     - 0.0 ps
     - 0.0 ps
   * - partition ECO, timing (extracted)
     - before
     - ``g_engine[0].u_engine.g_twiddle[2].u_cmult.high_im[15]``
     - -3.1 ps
     - -1.2 ps
   * -
     - after
     - ``g_engine[0].u_engine.pipe_index[3][4]``
     - -0.1 ps
     - +0.1 ps
   * - top repair (estimate)
     - before
     - ``u_tone_dist.u_sign_table.g_group[27].u_group.codes[10]``
     - +3.1 ps
     - +2.8 ps
   * -
     - after
     - ``u_schedule.g_entry[29].u_entry.due_time[6]``
     - 0.0 ps
     - 0.0 ps
   * - top route (estimate)
     - before
     - ``u_tone_dist.u_sign_table.g_group[27].u_group.codes[10]``
     - +2.9 ps
     - +2.7 ps
   * -
     - after
     - ``u_schedule.g_entry[51].u_entry.payload[19]``
     - 0.0 ps
     - +0.1 ps
   * - top timing, SS and FF together (extracted)
     - before
     - ``u_tone_dist.u_sign_table.g_group[27].u_group.codes[10]``
     - +2.4 ps
     - +2.5 ps
   * -
     - after
     - ``u_schedule.g_entry[36].u_entry.due_time[17]``
     - 0.0 ps
     - -0.2 ps
   * - top timing, FF alone (extracted)
     - before
     - ``u_csi_store.write_addr[16]``
     -
     - -11.1 ps
   * -
     - after
     - ``u_tone_dist.u_sign_table.g_group[19].u_group.codes[17]``
     -
     - 0.0 ps

On bare pins every stage of a level picks the same register, so the old flow was
consistent with itself, but that register sits up to 3 ps from the mean once the wires
are counted, and 11 ps in a session of one corner, as sign-off's sessions are.

On the same layouts, the flow's timing tables change as follows:

==========================================  ==========  ==========  ==============
Figure (release 1.3 layouts)                before      after       sign-off
==========================================  ==========  ==========  ==============
partition setup WNS at SS                   +5.3 ps     +2.0 ps     +4.8 ps
partition hold WNS at FF                    +9.5 ps     +9.5 ps     +9.2 ps
top setup WNS at SS                         +43.8 ps    +46.1 ps    +41.7 ps
top hold WNS at FF                          +8.0 ps     +8.0 ps     +7.0 ps
top hold at FF on port paths                +13.6 ps    +10.9 ps    +13.0 ps
==========================================  ==========  ==========  ==============

The sign-off figures of the top come from ``signoff run signoff/kithara_sme.toml
--only slack,clocks`` on this layout (slack 36 of 36 and clocks 16 of 16 passed), those
of the partition from release-1-3. Sign-off's worst hold at FF is on ``u_rxbus.exit_q[454]`` into
``u_rxbus.center_q[280]/SI``, and on port paths ``rxbus_in[399]`` to
``u_rxbus.entry_q[399]``:

.. code-block:: text

   slack   min     hold    0       0.012997        u_rxbus.entry_q[399]$_DFF_P_/D  rxbus_in[399]

On these layouts the new order took the flow's tables further from sign-off's, because
the flow times its own extraction, with both corners in one session. With sign-off's
own SPEF and one corner a session, the new order gives sign-off's figures, and the old
one does not:

==========================================  ==========  ==========  ==============
Figure, sign-off's SPEF                     before      after       sign-off
==========================================  ==========  ==========  ==============
top hold WNS at FF                          +1.3 ps     +7.0 ps     +7.0 ps
top hold at FF on port paths                +1.3 ps     +13.0 ps    +13.0 ps
top setup WNS at SS                         +39.6 ps    +41.0 ps    +41.7 ps
==========================================  ==========  ==========  ==============

Of the gap that stays between the flow's table and sign-off (2.1 ps of port hold at FF,
4.4 ps of setup at SS), timing both corners in one session accounts for 0.7 ps of the
hold and 0.1 ps of the setup, and the rest is the difference between the flow's
extraction and sign-off's. Release 1.2's gap (+9.2 ps in the flow, +4.9 ps at
sign-off) was on a layout that was not built again here.

Fix
---

Each of those stages now estimates the wires from the placement, extracts the routes
or reads the SPEF before ``read_sdc``, and writes the register, its arrival and the
mean at each corner to its log and to ``reports/port_references_STAGE.txt``. The
partition's final stage times nothing and reads no constraints.

Layouts of ``849eef5``
----------------------

The partition's placement is unchanged (``eb90042f``), and its clock stage onwards
repair against the new picks (final DEF ``d6b36181``):

.. code-block:: text

   port references: clk  ss  179.7  213.8  197.0  g_engine[0].u_engine.direct_re[7][12]$_DFF_P_/CLK
   port references: clk  ff  109.9  129.0  119.5  g_engine[0].u_engine.direct_re[7][12]$_DFF_P_/CLK

==============================  =================  =================
Flow timing, ``func``           release 1.3        ``849eef5``
==============================  =================  =================
partition setup WNS SS/TT/FF    +5.3/+60.4/+86.2   +5.8/+61.4/+87.3
partition hold WNS SS/TT/FF     +23.6/+16.7/+9.5   +26.7/+14.3/+1.1
top setup WNS SS/FF             +43.8/+161.8       +48.0/+167.8
top hold WNS SS/FF              +24.7/+8.0         +11.7/+6.9
==============================  =================  =================

The partition's hold at FF is on ``scan_in[14]`` into ``fly_re[1]/SI``, whose wire the
global-route estimate read 9 ps shorter than the extraction. Its reference register
and the one the route stage repaired against lie 1 ps apart at FF, so the pick is not
the cause. The ECO stage repairs only below 0 ps and left it.

The top of ``84d0f51`` (scan-enable-1), whose views carry the scan enable's arcs, was
timed by ``signoff run signoff/kithara_sme.toml --only slack`` too (36 of 36 passed):

==========================================  ==========  ==========  ==============
Figure (top of ``84d0f51``)                 flow,       flow,       sign-off
                                            before      after
==========================================  ==========  ==========  ==============
setup WNS at SS                             +48.1 ps    +51.3 ps    +43.2 ps
hold WNS at FF                              +0.7 ps     +0.7 ps     +3.1 ps
hold at FF on port paths                    +10.2 ps    +10.2 ps    +12.0 ps
port hold at FF, sign-off's SPEF            +17.5 ps    +10.9 ps    +12.0 ps
setup WNS at SS, sign-off's SPEF            +41.7 ps    +43.9 ps    +43.2 ps
==========================================  ==========  ==========  ==============

"Before" is the old order on the same layout, and the rows with sign-off's SPEF time
one corner a session. There the old order picked
``u_tone_dist.u_sign_table.g_group[17].u_group.codes[25]``, 15.1 ps after the mean at
FF, which made the worst port hold 5.5 ps better than sign-off's, a gap of the size of
release 1.2's (4.3 ps). The worst hold at FF lies on a CSI bank's ``wd_in[8]``,
an SRAM path and so an estimate.

The ECO level
-------------

The ECO level's timing, clock report and hand-off take their registers from
``constraints/kithara_sme_eco1.references.tcl``, so the order changes none of their
picks. The ECO stage itself picks on the placement estimate now. On release 1.3's top
it then added 248 cells (22 from the repair) instead of 247 (21), and its flow setup
on the read patch path fell from +9.7 to +2.7 ps at SS (hold +5.0 ps at FF). Taking
the frozen top's registers from the file in that stage gave +2.0 ps, so it was not
adopted. On the top of ``849eef5`` the ECO stage ran through (275 cells, patch setup
+60.7 ps at SS), but the ECO level's goals and reference registers were derived on
release 1.3's top, and this top is another layout.

Not checked
-----------

No sign-off was run on the partitions of ``849eef5`` and ``84d0f51`` (the same
layout), nor on the top of ``849eef5``. The ECO level's sign-off and the flat timing
check were not run on any of these layouts. The flow still times its own extraction
with both corners in one session, so its port figures keep a few picoseconds of
difference from sign-off's, mostly in setup at SS.
