Timing budgets
==============

Both levels are timed at the slow corner against one clock period less a fixed
uncertainty, with on-chip variation as a derate. This guide gives the figures that the
constraints (the SDC files of each level and mode) carry, and how the partition's own
port budgets follow from them. The top level's port budgets are those of the interface
specification and are repeated here only for reference.

Clocks
------

============  =====  ==========  =================  ================
Clock         Mode   Period      Setup uncertainty  Hold uncertainty
============  =====  ==========  =================  ================
``clk``       func   740.7 ps    22 ps              8 ps
``ring_clk``  func   4,000 ps    22 ps              8 ps
both          shift  5,000 ps    22 ps              8 ps
============  =====  ==========  =================  ================

``scan_en`` is held at 0 in ``func`` by case analysis, so that mode times the functional
paths. In ``shift`` it is left free, because the tester switches it between shift and
capture, so that mode times the chains, the functional paths at the shift period and
the paths from ``scan_en`` to every scan flip-flop and clock gate.

Derates
-------

Cells and nets are derated by 5% early and late. The SRAM macros get 10% instead,
because their views are typical only, so every figure that rests on a macro path is an
estimate. The derate applies to clock and data paths alike.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The
partition's timing views are written without the driving cell, because a view would
count it into every arc.

Top-level ports
---------------

The budgets count from the mean clock arrival at the registers, so they hold whatever
the insertion delay of the tree. The constraints name the register nearest that mean
(``-reference_pin``), and a timing session picks it as it reads them, on the parasitics
that it has read by then. Every session of the flow therefore reads its parasitics
first, the estimate before routing and the extracted routes after it, as sign-off does,
and each layout stage writes its pick to ``reports/port_references_STAGE.txt``.

===================================  ==========  ===========  ===========
Ports                                Clock       Input (max)  Output (max)
===================================  ==========  ===========  ===========
``tone_*``                           clk         300 ps
``rxbus_in``, ``rxbus_out``          clk         333 ps       333 ps
``desc_*``                           clk         370 ps       370 ps
``rpt_*``                            clk         370 ps       370 ps
``ring_in``, ``ring_out``            ring_clk    2,000 ps     2,000 ps
===================================  ==========  ===========  ===========

The minimum delay of every top-level port is 0.

Partition ports
---------------

Every partition output is driven straight from a register, and every input reaches a
register through a few gates. Each port therefore gets a fixed share of the period,
and the rest of the period is left to the other side:

=========  ==================  ==========  ==========  ===========================
Port kind  Maximum delay       At 740.7    Minimum     Left inside the partition
=========  ==================  ==========  ==========  ===========================
input      45% of the period   333.3 ps    -30 ps      407.4 ps, less 22 ps and the
                                                       flop's setup time
output     75% of the period   555.5 ps    0           185.2 ps, less 22 ps
=========  ==================  ==========  ==========  ===========================

Inputs are ``rst_n``, ``tone_*``, ``cfg_*``, ``ndp_*``, ``tap_ready``,
``peak_in_data`` and ``scan_en``. Outputs are ``tap_valid``, ``tap_addr``,
``tap_data``, ``peak_out_data`` and ``stat_*``.

An output leaves 163 ps for the register's clock-to-output (about 60 ps at SS for
an LVT scan flop) and a buffer to the pin. An input leaves about 350 ps after the
setup time, which is room for eight to nine gates.

The tightest path between the levels is a hop of the peak chain, from one node's
register through the top's wires to the next node's merge logic. The two budgets
together leave the top's wiring

   555.5 + 333.3 - 740.7 - 22 = 126 ps,

which is the time within which the top must carry ``peak_out_data`` to the next
partition's ``peak_in_data``. Paths from the top's registers to a partition's inputs,
and from a partition's outputs to the top's registers, get the same share.

The shares follow the period, and the budgets of both modes are given port by port in
Per-partition budgets.

Hold across the H-tree
----------------------

A partition's inputs come from registers of the top or of another partition, whose
clock leaves the H-tree at another tap. The minimum input delay stands for the shortest
path from such a register, less what the two clocks can differ by:

==========================================  =========  =========
Term                                        SS         FF
==========================================  =========  =========
clock-to-output of the sending scan flop    48 ps      25 ps
same, with the 5% early derate              46 ps      24 ps
unshared pessimism past the common point    -47 ps     -24 ps
tap spread between partitions               -25 ps     -25 ps
earliest arrival at the pin                 -26 ps     -25 ps
==========================================  =========  =========

The minimum input delay of every partition input is -30 ps, the earlier of the two
rounded down to 5 ps. The hold uncertainty of 8 ps comes on top of it in the SDC, and
the wire between the levels is taken as zero. The path from each input pin to its
register must be padded until hold is met against this delay, which takes about 37 ps
on a pin that drives a flop directly. The outputs carry a minimum delay of 0, since the
receiving side carries the margin.

Per-partition budgets
---------------------

Every port of every partition carries the budget below. The maximum delays are the
shares of the period above, of 740.7 ps in ``func`` and 5,000 ps in ``shift``. The
minimum input delay covers the pessimism past the H-tree's common point and the tap
spread (Hold across the H-tree), and it is the same in both modes, because the clock
tree and the derates do not change with the period. ``clk`` has no budget, since it is
the H-tree's tap.

In ``shift`` the two shares leave the top's wiring between partitions

   3,750 + 2,250 - 5,000 - 22 = 978 ps,

against 126 ps in ``func``.

Beside each budget stands the worst slack of its class in the flat timing of both
levels with extracted parasitics (``make flat-timing`` at ``7ee4e2e`` on the release
layouts, release-1). The flat timing is measured against the clocks, not
against the budgets, and confirms that the two levels' shares add up. Setup was worst at
SS and hold at FF in every class.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 9 15 12 12

   * - Ports
     - ``func`` max
     - ``shift`` max
     - Min
     - Flat class
     - ``func`` setup / hold
     - ``shift`` setup / hold
   * - inputs ``rst_n``, ``tone_*``, ``cfg_*``, ``ndp_*``, ``tap_ready``, ``scan_en``,
       ``scan_in``
     - 333.3 ps
     - 2,250 ps
     - -30 ps
     - top to partition
     - +97.6 / +82.1 ps
     - +2,431.0 / +82.1 ps
   * - outputs ``tap_valid``, ``tap_addr``, ``tap_data``, ``stat_*``, ``scan_out``
     - 555.5 ps
     - 3,750 ps
     - 0
     - partition to top
     - +85.3 / +16.9 ps
     - +2,461.4 / +16.9 ps
   * - ``peak_out_data`` to the next node's ``peak_in_data``
     - 555.5 ps out, 333.3 ps in
     - 3,750 ps out, 2,250 ps in
     - 0 out, -30 ps in
     - peak hops
     - +77.6 / +100.0 ps
     - +4,336.9 / +100.0 ps

The receive bus's classes lie in the top alone, and the rest holds every other path of
both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat class
     - ``func`` setup / hold
     - ``shift`` setup / hold
   * - receive bus stage 1, ``rxbus_in`` to the entry registers
     - +71.4 / +10.0 ps
     - +4,330.7 / +10.0 ps
   * - receive bus stage 2, entry to center registers
     - +399.0 / +16.4 ps
     - +4,658.3 / +16.4 ps
   * - receive bus stage 3, center to exit registers
     - +62.5 / +19.2 ps
     - +4,321.8 / +19.2 ps
   * - receive bus output, exit registers to ``rxbus_out``
     - +15.3 / +38.0 ps
     - +4,274.6 / +38.0 ps
   * - rest, the macros' paths among them (estimate)
     - +2.6 / +8.9 ps
     - +2,503.0 / +8.9 ps

The hold margin that the minimum input delay builds into the receiving side is seen in
the flat timing: the hops and the paths into the partitions keep at least 82 ps of hold
slack at FF. The least hold slack lies in the rest, on a scan stitch inside a partition
(+8.9 ps), and on the top's own input paths of stage 1 (``rxbus_in``), whose minimum
delay is 0. The top's port budgets count from the mean clock arrival at the top's own
registers, so the flat check reads the top's constraints as the top's own session
resolves them.

Partition clock tree
--------------------

The partition's own tree may take at most 380 ps of insertion delay at SS, from the
``clk`` pin to the registers, and keeps its skew within 120 ps. The registers on the
partition's port paths must lie within 37 ps (5% of the period) of the mean clock
arrival at every corner, because the port budgets count from that mean. The SRAM
macros are clocked from the register tree, next to the registers that they talk to.

Hold is repaired inside the partition with 10 ps of margin at every corner. Timed flat
with the top, a partition's hold paths read a few picoseconds worse than alone, and
the margin covers that.

Scan ports
----------

The top's scan ports are timed against a share of the period of their chain's clock:
``scan_in[76:0]`` and ``scan_out[76:0]`` on ``clk`` and bit 77 on ``ring_clk``. In
``shift`` the share is 40%, 2,000 ps in and out. In ``func`` the scan ports carry
nothing, and a share of 40% (296 ps) left too little for the wire from the south
channel to the partitions' scan inputs (68.8 ps short at SS in top-route-6), so the
share there is 10% (74 ps). The partition's scan ports take the shares of its other
ports, 2,250 ps in and 3,750 ps out in ``shift``, which leaves the top 1,750 ps for
the wire between a partition's scan output and the top's port.

``scan_en`` keeps 40% in both modes, 2,000 ps in ``shift``, where it is timed from the
port to every scan flip-flop and clock gate, the partitions' through their views. Its
latest path at SS reaches a partition's ``scan_en`` pin 1,077 ps after the port in the
flow's timing, and the partition's own tree and setup time come on top, so the budget
leaves 1,305.9 ps of slack at sign-off (scan-enable-1). Inside the partition the tree
takes 290 ps to its last pin at SS against the partition's 2,250 ps. The settling time
that follows is given in the integration notes, section Scan.

Asynchronous inputs and crossings
---------------------------------

``rst_n`` and ``ring_rst_n`` enter two-stage reset synchronizers in the top. Each
has an input delay of 0 at the clock of the synchronizer that it enters (``clk`` for
``rst_n``, ``ring_clk`` for ``ring_rst_n``), and its path is bounded to one ``clk``
period with ``set_max_delay -ignore_clock_latency``. The bound applies only to a port
with an input delay, so without one a timing tool reads both synchronizer inputs as
unconstrained. Their hold checks are removed.

Every path between ``clk`` and ``ring_clk`` ends on a synchronizer or on data that is
held stable while the request passes the synchronizer. Both directions are bounded to
one ``clk`` period (740.7 ps in ``func``, 5,000 ps in ``shift``), without hold checks.
No other false or multicycle path is declared.
