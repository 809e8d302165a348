release-1.1: the frozen design rebuilt, with the raw resets constrained
======================================================================

Release 1.1 changes no RTL and no target. It gives the raw resets ``rst_n`` and
``ring_rst_n`` an input delay at the clock of the synchronizer that each enters, so
that every timing tool times their one-period bound, and it makes every build of one
commit give the same databases, DEF and GDS (top-repeat-1). The bench drives the ring
as it drives the core reset, CI leaves sign-off's layout checks to ``make signoff``
and stops on the flow's own reports, and the table of own-check figures keeps only the
current run's rows.

Release run at ``13e31b8``
-------------------------

A clean clone of ``13e31b8`` ran ``make release`` with an empty build folder. Its
layouts repeat those of top-repeat-1 and of this session's own build, the ECO's
included:

=============================  ==============
Final DEF                      MD5
=============================  ==============
``ksme_chain``                 ``66fbd9a8``
``kithara_sme``                ``20f0b072``
``kithara_sme_eco1``           ``8573175c``
=============================  ==============

The partition's whole run recorded its figures while the upper levels were laid out,
and each upper level's figures were then recorded one after the other:

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   kithara_sme, recorded: 10 passed (the checks that give the figures)
   kithara_sme_eco1, recorded: 10 passed (the checks that give the figures)
   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's power figure is 510.84 mW with the partition's run complete, against 511.09 mW
at release-1. The 70.4 mW of the earlier whole run at ``504b4af`` had been judged while
the partition's run was still going, so the four partitions' 440 mW were left out.

The two upper release runs then went side by side, six cores each:

.. code-block:: text

   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme, release: SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   kithara_sme: drop/VDD 1.7527 % (at most 2), drop/VSS 1.765 % (at most 2)
   kithara_sme: mutants all 93.333 %, control 95 %; coverage lines 99.655 %, branches 99.303 %

The ECO level's release run was stopped after 18 checks had passed (lock, size,
structure, crossings, design, frozen 11 of 11, grid, equiv, lvs, placement, rtl,
parasitics, electrical 13 of 13, slack 36 of 36, corners, power, bench 16 of 16 and
coverage), to leave the machine to the top's run before the session ended. Its
figures (setup +41.6 ps at SS, hold +6.7 ps at FF) leave its setup goal open, so it
could not have passed the release bars, under which a listed item fails. Its rule deck,
mutants, gate-level simulation, IR drop, routing and the other layout checks were not
run at this commit. They passed in its whole run at ``504b4af``, whose layout differs
from this one in the routes of the touched nets only.

The own checks ran beside the sign-off runs, on these layouts: the flow's check of each
level, the equivalence of each level's final netlist (the ECO's against the patched RTL)
and ``make checks``, 19 passed and 0 failed. Their figures are the rows of ``13e31b8`` in
``runs/checks.csv``. The ECO's new registers lengthen chain 70 from 949 to 989 flops,
and every one of the 78 chains shifts.

Mutant survivors
----------------

The bench now catches two of the top's survivors, both in control logic: the
schedule's ``pending_changed_1`` held at 0 (``config``) and the packer's
``start_report`` held at 0 (``backpressure``). Each was seen to fail its run with the
mutant selected, and to pass without it. The top's control score rose from 85% to 95%.
For every other survivor the verification guide gives why the top's ports cannot see
it. That is read from the RTL and borne out by traces of every output port over all
twelve runs, equal to the unmutated netlist's, and no formal proof was run.

==============  =====================  =====================
Level           all (at least 85%)     control (at least 70%)
==============  =====================  =====================
``ksme_chain``  86.7%, 26 of 30        75%, 15 of 20
``kithara_sme`` 93.3%, 28 of 30        95%, 19 of 20
==============  =====================  =====================

The figures are those of ``signoff run ... --only bench,mutants`` at each level on the
new bench. A check on a clock gate's enable, which would catch the partition's survivors
10 and 99, cannot be written in the bench, since in the mutated netlist neither the
enable nor the engine's busy state has a name that every level shares.

The rule deck over more of each die
-----------------------------------

The ``drc`` check ran on the release layouts under further seeds, each in its own
output folder (``signoff run signoff/LEVEL.toml --only drc --seed N -j 5 --out DIR``;
the default draw is that of the release run). No run found a violation outside the
rules that stock blocks break too. The report gives only the number of windows drawn, so
``scripts/drc_windows.py`` places each window by the centre of the small shapes in its
clipped GDS, on the die's grid of windows (the top's 38 by 38, the partition's 19 by
15). One window always lands in one place, but two windows can share one (each draw of
289 windows fell on 281 to 286 places), so the counts are lower bounds.

==============================  ================  ==================  ===============
Level                           draws             windows checked     of the die's
==============================  ================  ==================  ===============
``ksme_chain``                  8 (default, 2-8)  157 of 285          55%
``kithara_sme``                 9 (default, 2-9)  781 of 1,444        54%
==============================  ================  ==================  ===============

The draws are not uniform: 130 of the top's windows were in all nine draws, and each of
the last four draws added about 50 new windows. The top's runs under seeds 6 to 9 (on
its release layout, final DEF ``20f0b072``) took 44 to 50 minutes each at 5 cores, three side by side, and found 0 violations (672,477
to 688,338 markers in the stock blocks' rules, which are not judged). The windows that
no draw reached, 663 of the top's and 128 of the partition's, were not checked.

Layouts
-------

The layouts were built at ``874b438`` in clean clones from empty build folders at 8
threads (A and B of top-repeat-1), and the later commits change no stage script or
input of the layouts. The partition's layout is release 1.0's (final DEF
``66fbd9a8``). The top's final DEF is top-route-11's (``20f0b072``, 533,231
components), since that run had been built with the same input delays on the raw
resets.

The flow's own check passes every item at both levels, and the hand-off read-back
(``make handoff`` at ``e2be281``) reports no unconstrained endpoint:

.. code-block:: text

   ok    sdc_func               kithara_sme.func.sdc read: clocks 2, unconstrained endpoints 0
   ok    sdc_shift              kithara_sme.shift.sdc read: clocks 2, unconstrained endpoints 0
   0 failed

Sign-off
--------

A clean clone of ``ac22a18`` ran ``.ci/run`` alone on the machine with an empty HOME
and an empty build folder: 44 steps passed, 0 failed, in 967 s (16 minutes 7 s wall
clock, 2.9 GB largest process). The longest lane was the ECO level's function lane
(920 s). Its layouts repeat top-repeat-1 (chain final DEF ``66fbd9a8``, top
``20f0b072``) and the ECO's final DEF is ``4ca9d89d``.

The clone was then moved to ``504b4af`` (the Makefile's sign-off cores only) and
``make release`` started in the same build folder, which redid no layout stage. It was
stopped after the partition's recording run had started, since the session's time
would not have held the serial release runs of the upper levels, and the three whole
runs were started by hand, each with ``--record``:

.. code-block:: text

   ksme_chain: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   kithara_sme: SIGNOFF FAIL kithara_sme (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail ksme_chain: no run of its own has judged this GDS
   kithara_sme --only levels (afterwards): PASS levels 1 of 1 items passed

The top's ``levels`` check ran while the partition's run was not yet complete, and the
same check passes on its own once it was. The top's figures: setup +43.8 ps, hold
+4.9 ps (top-route-11's), 53,530 timed endpoints. Its power figure is 70.4 mW against
release-1's 511.1 mW, and the cause was not looked into, so the recorded row is not to be
trusted until a whole run after the partition's gives it again.

The ECO level's whole run ended in SIGNOFF FAIL with 29 checks passed (frozen 11 of 11,
equiv, electrical 13 of 13 with the scan enables spread, slack 36 of 36, ir, routing,
drc, levels, mutants among them) and one goal missed:

.. code-block:: text

   FAIL  goals        13 of 14 items passed
           fail setup_slack_ns: 0.04064 (at least 0.0428)
   figures: synth_cells=43015 power_mw=510.98 setup_slack_ns=0.04064 hold_slack_ns=0.007308 timed_endpoints=53690

The ECO loses 3.2 ps of setup at SS against the frozen top (+43.8 ps), 2.2 ps beyond what
its goal allows. The path was not read, and the miss is listed in the pending list. Its
mutant survivors:

.. code-block:: text

   survivor 8 (all): ksme_fft_engine.sv:368 'pipe_valid[3] && pipe_stage[3] == 3'd0' stuck at 1 (shift_stage)
   survivor 26 (all): ksme_regfile_128x64.sv:14 ren stuck at 1 at pin ren_in of a bank macro
   survivor 94 (control): ksme_tap_extract.sv:144 'final_delay[3] && largest != '0' stuck at 1 (peak_value)
   survivor 98 (control): ksme_schedule.sv:153 pending_changed_1 stuck at 0
   survivor 105 (control): ksme_packer.sv:382 start_report stuck at 0 (out_slot)

No release run (``--release``) was made at 1.1 or 1.2, so neither is signed off under the
release bars.

The partition's runs were made in a clean clone of ``39bc79e`` with ``make release``
(the upper levels left out on the command line), on the
layouts of A copied into its build folder:

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The machine ran out of memory twice during these runs, with a sign-off run of the ECO
level beside them, and the kernel ended the top's recording run and then its first
whole run (``openroad exited with -9`` in the routing check, then the run itself).

Own checks
----------

``make release`` at ``504b4af`` ran the own checks in the background before it was
stopped, and they ran to their end: flow check of each level, equivalence of each level
(the ECO's netlist against the patched RTL included) and ``make checks``, 19 passed,
0 failed. Their figures are the rows of ``504b4af`` in ``runs/checks.csv``.
