release-1-4: the repaired design, sign-off at 166531b
=====================================================

Release 1.4 is the design with the repaired reception, report slots and window, the
flow's port references picked with parasitics, ``scan_en`` timed in shift and the ECO's
read patch fed by its own decode registers (``runs/top-route-13.rst``,
``runs/eco1-3.rst``). Its sources are those of ``6927eb8``; the commits after it change
records, the ECO level's setup goal and documents only. Every power figure and every
figure on an SRAM path is an estimate, since the kit's SRAM views are typical only.

How it was run
--------------

This is not one ``make release`` from an empty build folder. The sign-off commands that
``make release`` runs were run by hand, in clean clones of the named commits whose
``build`` was the working build folder, on the layouts already in it:

1. ``make final-ksme_chain gds-ksme_chain views-ksme_chain gds-kithara_sme
   layout-kithara_sme_eco1`` at ``6927eb8`` found the partition and the top up to date
   and ran the ECO stage again, since the bench patch of the ECO level had changed. It
   gave the same final DEF byte for byte (partition ``d6b36181``, top ``0ad81c4b``, ECO
   ``6a1e28f5``).
2. The partition's whole run with ``--record`` at ``6927eb8`` (``-j 12``).
3. The upper levels' recorded checks (``--only`` the checks of ``RECORD_CHECKS``,
   ``--record``, ``-j 7``), side by side in two clones. Each run writes only its own
   level's rows of ``runs/signoff.csv``; the rows were put together in ``166531b``.
4. The ECO level's setup goal derived again from its recorded run (``86608d9``, see
   ``runs/eco1-3.rst``, Goals).
5. The release runs at ``166531b``: the partition on 3 cores, the top and the ECO level
   on 6 each, side by side, as ``make release`` runs them.
6. Beside them: the own checks of ``make signoff`` at ``6927eb8`` (flow check and
   equivalence of each level, ``make checks``), ``make check-port-references`` on the
   top's recorded run, and ``make handoff``.

Verdicts
--------

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   kithara_sme, recorded: SIGNOFF PARTIAL kithara_sme (not signed off): 11 passed; not applicable: record; not run: ...
   kithara_sme_eco1, recorded: SIGNOFF PARTIAL kithara_sme_eco1 (not signed off): 11 passed; not applicable: record; not run: ...

The release runs started at 14:06 UTC. At 16:07 UTC, when this record was written, none
had ended and none had failed a check:

* ksme_chain: 11 passed (lock, size, structure, design, lvs, grid, placement,
  electrical, parasitics, slack, corners);
* kithara_sme: 25 passed (lock, size, structure, design, placement, equiv, crossings,
  lvs, parasitics, electrical, slack, corners, grid, rtl, macros, power, bench, routing,
  ir, coverage, gatesim, exceptions, clocks, constrained, sdc); the rule deck had
  checked 61 of its 289 windows, and mutants, levels, goals and record had not ended;
* kithara_sme_eco1: 16 passed (lock, size, structure, placement, design, crossings,
  frozen, equiv, lvs, rtl, grid, parasitics, electrical, slack, corners, coverage).

So the partition is signed off by its whole run, and the top and the ECO level are not
signed off at release 1.4. The top's whole run at ``3213041`` (the same layout, before
the config run's entry moved and before these records) had passed every check but
``levels`` (the partition's run had not ended) and ``record`` (the figures that
``scan_en`` timing changed, now recorded); its power and drop were judged before the
partition's run had ended, so they left the partitions out (41.45 mW).

Figures
-------

===============================  ==================  ==================  ==================
Figure (sign-off)                ksme_chain          kithara_sme         kithara_sme_eco1
===============================  ==================  ==================  ==================
power                            42.55 mW            211.66 mW           211.86 mW
setup WNS at SS                  +11.1 ps            +49.3 ps            +20.2 ps
hold WNS at FF                   +5.1 ps             +5.0 ps             +5.1 ps
timed endpoints                  44,082              66,304              66,524
exceptions (excepted endpoints)  1 (0)               7 (302)             7 (302)
synthesized cells                39,657              42,365              43,172
placed cells                     45,186              59,234              59,449
wire length                      394,092 um          730,764 um          734,776 um
static IR drop, VDD / VSS        0.17% / 0.32%       0.68% / 0.68%             not ended
===============================  ==================  ==================  ==================

Against release 1.3 the timed endpoints grew at every level (36,042 to 44,082 in the
partition, 53,546 to 66,304 at the top), since ``scan_en`` and the paths from it are now
timed in shift; the exceptions fell by one at each level with the case analysis on
``scan_en`` gone. The worst setup path of the ECO level is its read patch,
``u_regs.dec_addr[1]`` to ``u_regs.resp_rdata[0]``, at +20.2 ps.

The ECO level's goals: 215 cells added (210 to 270), none removed, moved or resized, 777
nets rerouted (at most 812), setup +20.2 ps (at least +19.2), hold +5.1 ps (at least
+4.1), the die unchanged, 211.86 mW (at most 459.8).

Mutant survivors
----------------

The partition's whole run left 7 survivors: 11 and 22 of the draw over all logic (93.3%,
28 of 30 caught, 3 proved equivalent, 1 set aside) and 94, 98, 99, 102 and 103 of the
control draw (75%, 15 of 20). Mutant 13, a RAM's chip enable held at 1, is set aside by
the sign-off command's rule for a RAM's idle pins. The verification guide gives the
reason for each survivor. The top's and the ECO level's mutant checks had not ended.

Rule-deck windows
-----------------

The ECO level's new cells (295, fillers included) and its 3,718 refilled sites lie in 11
of the top's 1,444 windows (``scripts/eco_windows.py`` on the final DEFs with
``reports/refilled_sites.txt``). The release run's own draw of 289 windows holds 8 of
them; column 15 rows 19 and 20 and column 17 row 20, in the middle of the spine, are not
in it, as in release 1.3's draws. The deck had checked 11 of the ECO level's windows and
61 of the top's when this record was written.

Own checks
----------

At ``6927eb8`` on these layouts: the flow check of each level (17 of 17 each), the
equivalence of each final netlist with its RTL and ``make checks`` (19 of 19) passed; their rows are
in ``runs/checks.csv``. Flat timing: top +12.9 ps setup at SS and +6.1 ps hold at FF,
ECO level +5.8 ps and +6.2 ps, in ``func``. ``make check-port-references`` on the top's
recorded run passed (6 reference registers as the ECO level's constraints name them).
``make handoff``: 0 failed at every level, no unconstrained endpoint, and the ECO level's
port references as the top's hand-off constraints resolve them.

Not run
-------

* the end of the three release runs (above);
* ``make release`` from an empty build folder, and a clean-clone ``.ci/run`` of these
  commits;
* rule-deck draws beyond each run's own.
