release-1.2: the counter-read ECO signed off beside the frozen top
==================================================================

Release 1.2 adds the ECO level ``kithara_sme_eco1`` (``runs/eco1.rst``) to release 1.1,
whose RTL, scripts and layouts it keeps. Its one change to the frozen design's files is
in the top's constraints: a level may name the reference registers that its port
budgets count from, and the ECO level names the frozen top's (``runs/eco1.rst``,
section Port budgets). Without that name the constraints pick as before, and the top
rebuilds to the same final DEF.

Release run at ``2de18d8``
--------------------------

This is the run that signs off release 1.2. A clean clone of ``2de18d8`` ran ``make
release`` with an empty build folder and nothing else running on the machine. It began
at 08:02 UTC on 2026-12-23 and ended at 11:02 UTC (3 hours). An earlier try of the same
commit stopped when the disk filled up during the top's recorded run. Its build folder
was deleted, the clone's ``runs/`` files were restored, and the run was started again
from empty. That try gave no verdict and is not counted.

The layouts repeat those of ``7878cbb``: chain ``66fbd9a8``, top ``20f0b072``, ECO
``8573175c``. The wire comparison of the ECO stage gave the same counts: 216 nets
added, 607 changed wires, all of them touched by the change, and none of the 1,087
held nets.

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   kithara_sme, recorded: SIGNOFF PARTIAL kithara_sme (not signed off): 11 passed; not applicable: record; not run: ...
   kithara_sme_eco1, recorded: SIGNOFF PARTIAL kithara_sme_eco1 (not signed off): 11 passed; not applicable: record; not run: ...
   port_references: PASS, 6 reference registers as constraints/kithara_sme_eco1.references.tcl names them
   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme, release: SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   kithara_sme_eco1, release: SIGNOFF PASS kithara_sme_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 19 passed, 0 failed

The upper levels' recorded runs (11 checks each, with the constrained check among them
now) are PARTIAL by design, since they run only the checks that give the figures. Their
figures were equal to those in ``runs/signoff.csv``, which the run left unchanged.

The ECO level's goals, from its release run:

.. code-block:: text

   cells_added/min | 216 (at least 216)        cells_added/max | 216 (at most 264)
   cells_removed   | 0 (at most 0)             cells_moved     | 0 (at most 0)
   cells_resized   | 0 (at most 0)             nets_rerouted   | 823 (at most 855)
   setup_slack_ns  | 0.043648 (at least 0.0428)
   hold_slack_ns   | 0.004405 (at least 0.0029)
   die_area_um2    | 1.4066e+05 (at least 1.4066e+05, at most 1.4066e+05)

==============================  ================  ====================
Figure (release run)            ``kithara_sme``   ``kithara_sme_eco1``
==============================  ================  ====================
setup WNS (SS)                  +43.8 ps          +43.6 ps
hold WNS (FF)                   +4.9 ps           +4.4 ps
power                           510.84 mW         510.96 mW
drop, VDD and VSS               1.753%, 1.765%    1.753%, 1.765%
mutants, all and control        93.3%, 95%        93.3%, 95%
coverage, lines and branches    99.65%, 99.30%    99.71%, 99.44%
rule deck (289 windows)         0 violations      0 violations
timed endpoints                 53,530            53,690
==============================  ================  ====================

The partition's release run gave setup +7.1 ps and hold +8.7 ps, and 110.11 mW. Every
figure on an SRAM path and every power and drop figure rests on the kit's typical-only
SRAM views and is an estimate.

The own checks ran beside the sign-off runs on these layouts: the flow check of each
level (17 passed, 0 open, 0 failed at each), the equivalence of each level's final
netlist (the ECO's against the patched RTL) and ``make checks`` (19 passed, 0 failed).
Their figures in ``runs/checks.csv`` are equal to those of ``7878cbb``; only the commit
column changed.

Earlier release run at ``7878cbb``
----------------------------------

A clean clone of ``7878cbb`` ran ``make release`` with an empty build folder. For part
of the time the top's rule-deck run under seed 9 and a CI run at low priority ran beside it. Its layouts repeat those of release 1.1, the ECO's included:

=============================  ==============
Final DEF                      MD5
=============================  ==============
``ksme_chain``                 ``66fbd9a8``
``kithara_sme``                ``20f0b072``
``kithara_sme_eco1``           ``8573175c``
=============================  ==============

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   kithara_sme, recorded: 10 passed (the checks that give the figures)
   kithara_sme_eco1, recorded: 10 passed (the checks that give the figures)
   port_references: PASS, 6 reference registers as constraints/kithara_sme_eco1.references.tcl names them
   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme, release: SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   kithara_sme_eco1, release: SIGNOFF FAIL kithara_sme_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The port reference check compares the ECO's file of reference registers with the
frozen top's recorded run, one session a corner.

The ECO level passed every check that it ran, its goals (14 of 14: 216 cells added and
none removed, moved or resized, 823 nets rerouted against at most 855, setup +43.6 ps
and hold +4.4 ps, the die unchanged), the frozen table (11 of 11), the rule deck and
the mutants among them. It failed only ``record``:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The ``constrained`` check gives that figure, and no recorded run of the ECO level had
run it: ``make release`` recorded the upper levels with a subset of checks that left it
out. The top's row dated from an earlier whole run. ``55df6d6`` adds ``constrained``
to the recorded checks, and a run of ``constrained`` with ``--record`` on the same
layout wrote the ECO's row (53,690 timed endpoints, equal to the release run's figure).
The release run at ``2de18d8`` above is the one that gives the ECO level its SIGNOFF PASS.

==============================  ================  ====================
Figure (release run)            ``kithara_sme``   ``kithara_sme_eco1``
==============================  ================  ====================
setup WNS (SS)                  +43.8 ps          +43.6 ps
hold WNS (FF)                   +4.9 ps           +4.4 ps
power                           510.84 mW         510.96 mW
drop, VDD and VSS               1.753%, 1.765%    1.753%, 1.765%
mutants, all and control        93.3%, 95%        93.3%, 95%
coverage, lines and branches    99.65%, 99.30%    99.71%, 99.44%
rule deck (289 windows)         0 violations      0 violations
==============================  ================  ====================

Every figure on an SRAM path and every power and drop figure rests on the kit's
typical-only SRAM views and is an estimate.

The own checks ran beside the sign-off runs on these layouts: the flow's check of each
level, the equivalence of each level's final netlist (the ECO's against the patched RTL)
and ``make checks`` (19 passed, 0 failed). All seven targets passed. The ECO's flat
timing figures in ``runs/checks.csv`` moved by up to a few ps from those of ``13e31b8``,
since its port budgets now count from the frozen top's registers.

``make handoff`` at ``7878cbb`` (in a build of the same layouts) read back every view of
the three levels with 0 failed items and no unconstrained endpoint. The ECO's hand-off
constraints count the port budgets from the frozen top's registers
(``u_rxbus.entry_q[78]`` for ``clk``, ``u_ring.u_station.req_addr[15]`` for
``ring_clk``), and the port reference check passed against the frozen top's hand-off
constraints.

A clean clone of ``7878cbb`` ran ``.ci/run`` with an empty HOME and build folder: 44
steps passed, 0 failed, 1,083 s. It ran at low priority beside the release run, so that
time is not the alone-on-the-machine measurement of the CI guide (1,098 s at
``c342c02``).
