Continuous integration
======================

Every landing runs ``make ci`` on a clean clone. It builds both levels from synthesis to
GDS and runs the sign-off command and the project's own checks on them, in lanes that
run side by side. A step that fails is printed with the last lines of its log, the
other steps still run, and CI fails when any step has failed. Each step's log is kept
in ``build/ci/STEP.log`` and each lane's output in ``build/ci/LANE.out``.

Lanes
-----

The simulation steps need the sources alone and start at once, in a lane for each
level. The layout lane places and routes the partition and then the top. Each level's
early sign-off and floorplan check start once it is placed and run while it is routed.
The partition's other checks run while the top is laid out, and the top's run in three
lanes once its GDS is written.

=====================  ======================================================  ===============================
Lane                   Steps, in order                                         Starts
=====================  ======================================================  ===============================
sources                ``signoff lock``, model check, reset check and its      at once
                       bad input
function-ksme_chain    ``--only lock,design,bench``, ``--only coverage``,      at once
                       ``--only mutants``
function-kithara_sme   the same for the top                                    at once
layout                 the partition's placement, ``make layout-ksme_chain``,  at once
                       the top's placement, ``make gds-kithara_sme``
early-ksme_chain       ``--early`` on the placed DEF, floorplan check          after the partition's placement
signoff-ksme_chain     the layout checks of sign-off                           after the partition's layout
checks-ksme_chain      equivalence, the own checks of the partition and the    after the partition's layout
                       bad inputs that use it
early-kithara_sme      the same as early-ksme_chain for the top                after the top's placement
signoff-kithara_sme    the same as signoff-ksme_chain for the top              after the top's GDS
equiv-kithara_sme      equivalence of the top                                  after the top's GDS
checks-kithara_sme     the own checks of the top and over both levels, and     after the top's GDS and
                       their bad inputs                                        checks-ksme_chain
=====================  ======================================================  ===============================

The layout checks of sign-off are ``lock``, ``placement``, ``macros``, ``grid``,
``routing``, ``parasitics``, ``slack``, ``sdc``, ``constrained``, ``exceptions`` and
``electrical``. Each own check of the Makefile's lists runs once, as a step of its own,
and CI fails when one of them runs in no lane.

The layouts run at 8 threads, since their stages repeat exactly only at that count.
Equivalence and the own checks run at 4 threads, or at 2 for the partition's, which
run beside the top's layout. A sign-off run mostly takes one or two cores, and four
while it builds the bench. So the lanes together keep to about 15 cores.

The own checks of one level run one at a time, because they share the exported
netlists of each stage and the table ``runs/checks.csv``, which each of them rewrites.
The top's own checks wait for the partition's for the same reason. The check steps
call make with the final databases held as they are (``make -o``), so that they never
rewrite the content stamps that the layout lane's make reads.

Step times
----------

Each step below was timed alone, one at a time, in a worktree at commit ``1f37090``.
The layouts ran at 4 threads (``FLOW_THREADS=4``) and the own checks and equivalence at
4 (``CHECK_THREADS=4``). The machine's 15 cores were shared with other work at a load
average of 15 to 30, so the times are those of a busy machine, and the layouts will
differ at CI's 8 threads.

=========================  ====================  ========
Step                       Lane                  Time (s)
=========================  ====================  ========
``signoff lock``           sources               1
model check                sources               1
reset check                sources               1
function, partition        function-ksme_chain   403
coverage, partition        function-ksme_chain   420
mutants, partition         function-ksme_chain   587
function, top              function-kithara_sme  441
coverage, top              function-kithara_sme  372
mutants, top               function-kithara_sme  703
layout of the partition    layout                378
(placed after)                                   96
layout of the top          layout                403
(placed after)                                   68
early, partition           early-ksme_chain      179
floorplan, partition       early-ksme_chain      1
layout checks, partition   signoff-ksme_chain    681
equivalence, partition     checks-ksme_chain     26
early, top                 early-kithara_sme     222
floorplan, top             early-kithara_sme     7
layout checks, top         signoff-kithara_sme   1774
equivalence, top           equiv-kithara_sme     18
own checks                 checks lanes          not timed
own checks, bad inputs     checks lanes          not timed
=========================  ====================  ========

Most of each function, coverage and mutant run is the build of the bench, which
sign-off repeats in every run (the bench's twelve runs take 18 s together). Both levels
build the same bench, since the partition is tested through the top.

Critical path
-------------

The critical path is the layout lane and then the top's layout checks of sign-off:
378 s for the partition, 403 s for the top and 1,774 s for the top's checks, which is
2,555 s (43 minutes) from the figures above. Run side by side on a loaded machine, the
lanes take longer than alone. In the top's sign-off run the two longest parts already
run side by side, the check of the routing rules (1,169 s) and the audit of the
constraints at SS in each mode, so a split of that run into two would gain little.

The simulation lanes take 1,410 s (partition) and 1,516 s (top) alone. The early lanes
end before their level is routed, and the partition's sign-off lane ends at about
1,060 s, well before the top's sign-off lane.

A clean-clone run of ``.ci/run`` at ``7ee4e2e``, with an empty home and an empty build
folder, beside the release run on the same machine, gave these times in its lanes (8
layout threads). It was stopped at 52 minutes, with every step passed and the top's
layout checks of sign-off still running, to free memory for the release run, so its
total was not measured.

===================================  ========
Step (clean clone, shared machine)   Time (s)
===================================  ========
function, partition / top            438 / 440
coverage, partition / top            711 / 642
mutants, partition / top             1,102 / 1,257
layout of the partition              372 (placed after 118)
layout of the top                    749 (placed after 112)
early, partition / top               240 / 445
layout checks, partition             1,093
equivalence, partition / top         41 / 28
own checks of the partition          35 in all
own checks of the top                575 in all, 465 of them flat timing
own checks' bad inputs, top          295 in all
===================================  ========

The top's layout checks start once its GDS is written, about 1,350 s into the run, and
took 1,774 s alone, so the run is expected to take about 52 minutes,
inside the 180-minute limit and above the 30-minute aim.
