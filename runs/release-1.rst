release-1: release 1.0 from an empty build folder
=================================================

Release 1.0 was built in a clean clone of commit ``105d198`` with an empty build folder,
at 8 layout threads. The first command, ``make signoff SIGNOFF_ARGS="--release
--record"``, laid out both levels and then stopped at sign-off, which refuses to record
figures in a release run::

   ksme_chain: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` (commit ``9910229``, whose changes to ``105d198`` are the Makefile
target alone) then took the layouts as built, since none of their sources had changed,
and ran the partition's whole sign-off with ``--record``, the checks that give the top's
figures with ``--record``, and the release bars at both levels.

The own checks ran beside them. The flat timing check failed at that commit (setup
-6.6 ps at ``rxbus_out[252]``), because it measured the top's port budgets from the
mean clock arrival over the flat design, which takes in the partitions' registers and
lies 40 ps before the top's own mean. It was fixed in the check (``7ee4e2e``, the check
now reads the top's constraints as the top's own session resolves them), and the own
checks were run again on the same layouts at that commit: ``make checks`` passed 12 of
12 and ``make checks-bad`` 9 of 9, each bad input failing as it must.

Sign-off
--------

============  ==============================================  ================================
Level         Figures recorded                                Release bars
============  ==============================================  ================================
ksme_chain    whole run: SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
kithara_sme   10 checks that give the figures: all passed     SIGNOFF PASS, 30 passed
============  ==============================================  ================================

Report lines of the partition's whole run::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=39285 die_area_um2=26944 core_area_um2=26236 cell_area_um2=7035.5
     power_mw=110.11 setup_slack_ns=0.00705 hold_slack_ns=0.008734
   SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report lines of the top's run of the checks that give its figures::

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
           note: each ksme_chain counts with the 110.1 mW of its own run
   PASS  routing      6 of 6 items passed
   figures: synth_cells=43508 die_area_um2=1.4066e+05 core_area_um2=29099 cell_area_um2=8898.8
     power_mw=511.09 setup_slack_ns=0.031697 hold_slack_ns=0.008822
   SIGNOFF PARTIAL kithara_sme (not signed off): 10 passed; not applicable: record

The first pass of ``make release`` ran the partition's release run and the top's
recording run side by side with a clean-clone CI run, and the machine ran out of memory:
the kernel killed both sign-off runs (``Out of memory: Killed process``), and the top's
release run that followed, which would have compared stale figures, was stopped. Both were run again by hand
with the same commands, one after the other for the top. The top's release run then ran
alone on the same layouts, started at ``7ee4e2e`` with the recorded figures in
``runs/signoff.csv``; six minutes in, the clone was moved to ``d7e6af0``, which commits
those figures and changes only records and documents. The commits since ``105d198``
change records, documents, the Makefile target, the CI script and the own flat timing
check, none of which the layouts read.

Report lines of the top's release run::

   PASS  slack        36 of 36 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 2303 s
   PASS  drc          3 of 3 items passed, 4012 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
           note: the deck ran on 289 of the die's 1444 windows; --seed draws others
   figures: bench_ndp_latency_cycles=2790 bench_ndp_period_cycles=18108 synth_cells=43508 die_area_um2=1.4066e+05 core_area_um2=29099 cell_area_um2=8898.8 wire_len
   SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Figures
-------

The partition's layout repeats chain-final-4 exactly, with the same sign-off figures.
The top's does not repeat top-route-11: its final DEF holds 532,920 components against
533,231, and sign-off reads setup +31.7 against +43.8 ps and hold +8.8 against +4.9 ps.
The drop is the same on both layouts (1.75% on VDD and 1.76% on VSS). The two layouts
were not built from the same sources: top-route-11 was built with an input delay on the
raw resets that was not yet committed, and that this release took back (``105d198``).
Its repair stage is the first that differs, and it repeats release-1's repair exactly
from the same clock-tree database when given release-1's constraints. Run record
top-repeat-1 gives the comparison.

Whole runs
----------

The release run above ran the top's figures and its release bars, and not a whole
run with the record. A later ``make signoff`` of ``e33dd17`` from a clean checkout and
an empty build folder, alone on 15 cores (54 minutes, 8 of them for both layouts), gave
both whole runs and repeated every figure of this record:

.. code-block:: text

   ksme_chain: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme: SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   equiv-ksme_chain: equiv: ksme_chain is equivalent to its RTL
   equiv-kithara_sme: equiv: kithara_sme is equivalent to its RTL
   checks: 12 passed, 0 failed

Its top's final DEF held 532,920 components, with the MD5 sum of this record's
(``3728dbfc5911dea27e187584385be501``).

==============================  =======================  =======================
Figure                          ksme_chain               kithara_sme
==============================  =======================  =======================
die                             181.44 x 148.50 um       372.924 x 377.19 um
cells synthesized / placed      39,285 / 45,859          43,508 / 58,756
setup WNS at SS (sign-off)      +7.1 ps                  +31.7 ps
hold WNS at FF (sign-off)       +8.7 ps                  +8.8 ps
static drop (estimate)          0.45%                    1.75% VDD, 1.76% VSS
power (estimate)                110.1 mW                 511.1 mW
utilization (own check)         62.5%                    50.2% (no target)
hold buffers (own check)        4.01%                    5.67%
SLVT cells (own check)          8.64%                    6.35%
scan chains (own check)         16, longest 502          78, longest 949
coverage, lines / branches      99.6% / 99.4%            99.7% / 99.3%
mutants, all / control          86.7% / 75%              93.3% / 85%
==============================  =======================  =======================

Flat timing of both levels (own check, ``runs/flat-timing.rst``): setup +2.6 ps at SS
inside ``u_chain0``'s complex multiplier, hold +8.9 ps at FF on a scan stitch inside
``u_chain2``, ``shift`` setup +2,431.0 ps. The clock tree over both levels: insertion
422.5 and 281.1 ps, skew 46.8 and 38.6 ps, tap spread 0.8 and 0.7 ps at SS and FF
(``runs/top-clock-2.rst``).

Not run or not checked
----------------------

The rule deck ran on the windows that sign-off draws, a fifth of each die. Every power,
drop and SRAM-path figure rests on the typical-only SRAM views and is an estimate.
