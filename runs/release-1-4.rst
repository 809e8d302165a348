release-1-4: the repaired design, sign-off at 13ce0cc
=====================================================

Release 1.4 is the design with the repaired reception, report slots and window, the
flow's port references picked with parasitics, ``scan_en`` timed in shift and the ECO's
read patch fed by its own decode registers, with the ECO's new registers on two clock
leaves (``runs/top-route-13.rst``, ``runs/eco1-3.rst``). Its commit is ``13ce0cc``. The
partition's and the top's sources there are those of ``6927eb8``; the ECO level's stage
scripts and sign-off configuration are those of ``688643a``. Every power figure and every
figure on an SRAM path is an estimate, since the kit's SRAM views are typical only.

How it was run
--------------

This is not one ``make release`` from an empty build folder. The sign-off commands that
``make release`` runs were run by hand, each in a clean clone of the named commit whose
``build`` was the working build folder:

1. ``make final-ksme_chain gds-ksme_chain views-ksme_chain gds-kithara_sme
   layout-kithara_sme_eco1`` at ``73e43a3``, at 8 threads, from an empty build folder on
   a new machine: the partition, the top and the ECO level came out byte for byte as
   before (final DEFs ``d6b36181``, ``0ad81c4b`` and ``6a1e28f5``), in about 10 minutes.
2. The partition's release run at ``cb0f0dc`` (``-j 15``, 36 minutes), into
   ``build/signoff/ksme_chain``, where the top's ``levels`` check reads it. Its record
   check passed against the figures recorded at ``6927eb8`` on the same layout.
3. The release runs of the top and of the ECO level at ``cb0f0dc``, side by side at
   ``-j 7`` each. The ECO level's run failed its clock check (slew 60.2 ps at TT, above
   60 ps, on the one leaf of its 44 new registers) and was stopped; the top's ran to the
   end (95 minutes).
4. The ECO stage's new registers split over two clock leaves (``688643a``,
   ``runs/eco1-3.rst``, Clock leaf split); the stage, run again, gave final DEF
   ``d44bf4f8``. The same DEF came out of a second build of all three levels from an
   empty folder at ``eb13a55``.
5. The ECO level's recorded checks at ``688643a`` (``--only`` the checks of
   ``RECORD_CHECKS``, ``--record``, ``-j 8``), whose rows are committed in ``3dde875``.
6. The ECO level's release run at ``13ce0cc`` (``-j 8``).
7. Beside them: ``make checks`` at ``688643a`` (19 of 19), the ECO level's flow check,
   clock leaf report and equivalence, ``make handoff`` at ``daf1be2`` on the final
   layouts, and a clean-clone ``.ci/run`` of ``eb13a55`` with an empty home (44 of 44
   steps passed, 3,556 s).

Verdicts
--------

.. code-block:: text

   ksme_chain (release, cb0f0dc): SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme (release, cb0f0dc): SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   kithara_sme_eco1 (release, cb0f0dc, stopped): FAIL clocks 14 of 16 items passed; fail slew/func/TT: 60.184 ps (at most 60), u_regs.held_byte[1][0]$_DFF_P_/CLK; 6 of 12502 pins over
   kithara_sme_eco1 (recorded, 688643a): SIGNOFF PARTIAL kithara_sme_eco1 (not signed off): 11 passed; not applicable: record
   kithara_sme_eco1 (release, 13ce0cc): SIGNOFF PASS kithara_sme_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

===============================  ==================  ==================  ==================
Figure (release runs)            ksme_chain          kithara_sme         kithara_sme_eco1
===============================  ==================  ==================  ==================
power                            42.55 mW            211.66 mW           211.87 mW
setup WNS at SS                  +11.1 ps            +49.3 ps            +49.2 ps
hold WNS at FF                   +5.1 ps             +5.0 ps             +4.9 ps
clock slew, worst pin            33.3 ps             26.0 ps             33.9 ps
timed endpoints                  44,082              66,304              66,524
exceptions (excepted endpoints)  1 (0)               7 (302)             7 (302)
synthesized cells                39,657              42,365              43,172
placed cells                     45,186              59,234              59,452
wire length                      394,092 um          730,764 um          734,826 um
static IR drop, VDD / VSS        0.17% / 0.32%       0.68% / 0.68%       0.68% / 0.68%
bench coverage, lines/branches   99.6% / 99.4%       99.7% / 99.3%       99.7% / 99.4%
mutants caught, all / control    93.3% / 75%         93.3% / 95%         93.3% / 95%
rule-deck windows checked        57 of 285           289 of 1,444        289 of 1,444
===============================  ==================  ==================  ==================

Each run's record check passed: the partition's and the top's figures against the rows
recorded at ``6927eb8``, the ECO level's against those recorded at ``688643a``. The ECO level's goals: 218 cells added (211 to
271), none removed, moved or resized, 770 nets rerouted (at most 813), setup +49.2 ps (at
least +48.2), hold +4.9 ps (at least +4.1), the die unchanged at 140,663 um2, 211.87 mW
(at most 459.8). The partition's runtime was 36 minutes at ``-j 15``, the top's 95 at
``-j 7`` and the ECO level's 120 at ``-j 8``, beside other work.

Mutant survivors
----------------

The partition's run left 7 survivors: 11 and 22 of the draw over all logic (28 of 30
caught, 3 proved equivalent, 1 set aside) and 94, 98, 99, 102 and 103 of the control draw
(15 of 20). Mutant 13, a RAM's chip enable held at 1, is set aside by the sign-off
command's rule for a RAM's idle pins. The top's run left 3: 8 and 26 of the draw over all
logic (28 of 30 caught, 1 proved equivalent) and 94 of the control draw (19 of 20); top
mutant 98, which survived release 1.3, is caught by the ``config`` run. The ECO
level's run left the same three as the top (8, 26, 94), at 93.3% and 95%.
The verification guide gives the reason for each survivor.

Rule-deck windows
-----------------

The ECO level's new cells (300, fillers included) and its 3,716 refilled sites lie in 11
of the top's 1,444 windows (``scripts/eco_windows.py`` on the final DEFs with
``reports/refilled_sites.txt``). The release run's draw of 289 windows holds 8 of them;
column 15 rows 19 and 20 and column 17 row 20, in the middle of the spine, are not in it,
as in release 1.3's draws. Column 17 row 20 holds the new leaf buffer ``clkbuf_eco1``.

Own checks
----------

``make checks`` at ``688643a`` on the final layouts (partition and top as at ``6927eb8``,
ECO level ``d44bf4f8``): 19 of 19 passed; the rows are in ``runs/checks.csv``. Flat
timing in ``func``: top +12.9 ps setup at SS and +6.1 ps hold at FF, ECO level +12.9 ps
and +4.9 ps. The ECO level's flow check (17 of 17) and the equivalence of its final
netlist with the patched RTL passed at ``688643a``. ``make handoff`` at ``daf1be2``:
0 failed at every level, and the ECO level's port references as the top's hand-off
constraints resolve them.

Not run
-------

* ``make release`` from an empty build folder as one command; its steps were run as
  listed above;
* rule-deck draws beyond each run's own.
