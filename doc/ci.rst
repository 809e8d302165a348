Continuous integration
======================

Every landing runs ``make ci`` on a clean clone. It runs the function checks of sign-off
at every level, the ECO level included, builds the partition and the top through
detailed routing with the flow's own check of each and then the ECO on the routed top,
proves each final netlist equal to its RTL, and holds each placement to its floorplan
and to sign-off's early checks. The steps run side by side in lanes. A step
that fails is printed with the last lines of its log, the other steps still run, and
CI fails when any step has failed, or when a step that started gave no verdict. Each
step's log is kept in ``build/ci/STEP.log`` and each lane's output in
``build/ci/LANE.out``.

What runs where
---------------

CI keeps to what each landing must show. The layout checks of sign-off and the costly
own checks run in ``make signoff`` and ``make release``, where a miss is the next work
and does not stop a landing.

=================================================  =====================  ===============
Check                                              ``make ci``            ``make signoff``
=================================================  =====================  ===============
``signoff lock`` and the model check               yes                    no
lock, design, bench, coverage and mutants          yes, in one run        yes, whole run
sign-off's layout checks and the rule deck         no                     yes, whole run
``signoff run --early`` on each placement          yes                    no
the flow's check of each level, with bad inputs    yes                    without bad
                                                                          inputs
equivalence of each final netlist                  yes                    yes
floorplan and scan checks, with bad inputs         yes                    scan only
reset, utilization, hold buffers, SLVT, channels   yes, with bad inputs   yes
clock tree and flat timing                         no                     yes
=================================================  =====================  ===============

The flow's check
----------------

The last step of ``make layout-ksme_chain`` and ``make layout-kithara_sme`` is the flow's
check of its own final stage (``make flow-check-LEVEL``). It reads the saved database
in a layout session, reads the constraints of each mode in another, and then judges
those reports, the router's newest violation report and the timing stages' slack tables
on the extracted parasitics. It changes no database, and the timing stages only write
reports. The top's extraction and timing run as part of ``make layout-kithara_sme``.

========================  ==================================================================
Item                      Fails when
========================  ==================================================================
``route_violations``      the router's newest report (the ECO's, where it rerouted) lists one
``placement``             ``check_placement`` finds an illegal or unplaced instance
``macros``                a macro or partition is unplaced, leaves the die or overlaps another
``supply_pins``           a supply pin of an instance is on no net, or on a signal net
``unrouted_nets``         a signal net of two pins or more has no wire
``unmatched/MODE``        reading the SDC warns of an object that is not found, or stops
``unconstrained/MODE``    ``check_setup`` finds an unconstrained endpoint, an input or output
                          without a delay, an unclocked register or a loop
``setup/CORNER/MODE``     the worst setup slack at SS or FF is negative
``hold/CORNER/MODE``      the worst hold slack at SS or FF is negative
========================  ==================================================================

A missing, cut or unreadable report fails its items as not checked. An item passes as
open where ``signoff/pending`` lists it under a key without a colon,
``flow/LEVEL/ITEM`` (``*`` matches any text). The objects that ``check_setup`` names can
be listed one by one (``flow/LEVEL/unconstrained/MODE/OBJECT``), so that a new gap still
fails. A row that names a level and keeps nothing open fails the check, as it would hide
a new miss. The verdict is printed, and kept in ``build/LEVEL/reports/flow_check.txt``.

``make flow-check-bad-LEVEL`` plants each fault in a copy and passes only when the check
fails that item where the final reports do not: a violation added to the router's
report, an unplaced instance, a partition or macro moved onto another, a supply pin
taken off its net, a net without its wires, a cut report, a false path from a port that
does not exist, a port's input delay taken out, and clk at 600 ps in copies of the SDC,
with the timing stage run again on them. It also shows that a listed violation passes as
open, and that a row which keeps nothing open fails.

Run at ``e2be281`` on the layouts of ``874b438`` (top-repeat-1), both levels pass all 17
items, with setup +46.6 ps at SS and hold +9.2 ps at FF at the top. On the release 1.0
layouts the top had kept ``unconstrained/func`` and ``unconstrained/shift`` open, since
``rst_n`` and ``ring_rst_n`` had no input delay. Each bad input failed as it must at both
levels (at ``4e52cc0``).

The ECO level's check (``make flow-check-kithara_sme_eco1``) runs the top's sessions on
the ECO's database and judges the ECO's router report and its own slack tables, which
carry the patch's columns after the six that the verdict reads. It has no planted bad
inputs of its own. It failed once, on its first run, when it could not read the ECO's
tables (``not checked``), and passes all 17 items on the ECO of ``d24cdd0``. The ECO's
wire comparison also fails on a held net whose wires changed (``make
wires-bad-kithara_sme_eco1``).

Lanes
-----

The function checks and the sources' checks need the sources alone and start at once.
The layout lane places and routes the partition and then the top. Each level's early
sign-off and floorplan check start once it is placed, the partition's other checks
once its layout is checked, the top's equivalence once it is routed, and the top's
other checks once its layout is checked.

=====================  ======================================================  ==============================
Lane                   Steps, in order                                         Starts
=====================  ======================================================  ==============================
sources                ``signoff lock``, model check, reset check and its      at once
                       bad input
function               ``--only lock,design,bench,coverage,mutants`` of the    at once
                       partition, then of the top
layout                 the partition's placement, ``make layout-ksme_chain``,  at once
                       the top's placement and routing,
                       ``make layout-kithara_sme``
early-ksme_chain       ``--early`` on the placed DEF, floorplan check and its  after the partition's placement
                       bad input
checks-ksme_chain      equivalence, the flow check's bad inputs, the           after the partition's layout
                       utilization, hold buffer, SLVT and scan checks and
                       their bad inputs
early-kithara_sme      the same as early-ksme_chain for the top                after the top's placement
equiv-kithara_sme      equivalence of the top                                  after the top's routing
checks-kithara_sme     the flow check's bad inputs, the utilization, hold      after the top's layout and
                       buffer, SLVT, channel and scan checks, the channel      checks-ksme_chain
                       check's bad input
function-...eco1       the ECO's patched copy, then ``--only                   at once
                       lock,design,bench,coverage,mutants`` of the ECO level
checks-...eco1         ``--early`` on the ECO's DEF, flow check, equivalence,  after the ECO's layout, which
                       scan check, the bad inputs of the logic patch and of    follows the top's in the
                       the wire comparison                                     layout lane
=====================  ======================================================  ==============================

The layouts run at 8 threads, as the releases build them (the repair stage repeats at 4
threads too, top-repeat-1). The
check lanes run at 4 threads, or at 2 for the partition's, which run beside the top's
layout. The two function runs go one after the other, because each builds up to three
benches side by side (4 threads each), and both levels at once would take far more
than the 15 cores beside the layout. The own checks of one level run one at a time,
since they share the exported netlists and the table ``runs/checks.csv``, and the top's
wait for the partition's for the same reason. The check steps call make with the final databases, the top's
parasitics and its timing reports held as they are (``make -o``), so that they never
rewrite the content stamps that the layout lane's make reads.

Function checks in one run
--------------------------

One sign-off run of ``--only lock,design,bench,coverage,mutants`` does not build the
bench once. It builds three, the bench, the coverage bench and the mutants' bench, but
partly side by side, and it reads the design once where three runs read it three times.
So it ends in well under half the time of the three runs one after the other, and CI
runs one such run at each level. The runs below were made one at a time at ``9bd9dbc``,
on a machine shared with other work (load average 12 to 30), and each passed. The first
run of ``--only mutants`` ended when the machine's disk filled, and the figure is that of
its rerun.

===============================================  ==========  ========
Run                                              Level       Time (s)
===============================================  ==========  ========
``--only lock,design,bench,coverage,mutants``    partition   612
``--only lock,design,bench``                     partition   382
``--only coverage``                              partition   447
``--only mutants``                               partition   758
the three runs, one after the other              partition   1,587
``--only lock,design,bench,coverage,mutants``    top         956
===============================================  ==========  ========

Critical path
-------------

The two longest lanes are the function lane and the layout lane with the top's checks
after it. The function lane's two runs took 612 and 956 s, 1,568 s together, on the
loaded machine above. In the clean-clone run of ``.ci/run`` at ``7ee4e2e`` on a shared
machine, the partition's layout took 372 s and the top's 749 s. The top's extraction
took 92 s in the release run, and its timing stages (16 s), the flow's check of each
level (8 and 9 s) and their bad inputs (26 and 29 s) were timed at 4 threads on the
release layouts. With the top's scan check (54 s) and the rest of its checks lane, the
layout lane and the checks after it come to about 1,400 s. The critical path is
therefore expected at 24 to 27 minutes without the ECO level, where the old lanes took
about 52 minutes. The ECO level adds its stage after the top's layout (the patched
synthesis, the logic patch, the ECO stage, the GDS, extraction and timing: about 10
minutes at 8 threads on a loaded machine, eco1) and its checks lane, which puts the
expected critical path at about 35 minutes, above the aim. No clean-clone run of
``.ci/run`` alone on the machine was made for these lanes, since the sign-off runs of
the releases held the machine, so every time here is an estimate from single steps.

A clean clone of ``ac22a18`` ran ``.ci/run`` alone on the machine, with an empty HOME
and an empty build folder: 44 steps passed in 967 s. The ECO level's function lane was
the longest (920 s), and the layout lane took 748 s (partition 190 s, top 321 s, ECO
237 s). This is inside the 30-minute aim.

A clean clone of ``c342c02``, with the ECO's second routing pass and the new bench
checks, ran ``.ci/run`` the same way: 44 steps passed, 0 failed, in 1,098 s. The ECO
level's function lane was again the longest (918 s), and its layout took 391 s, with
nothing else running on the machine.

A clean clone of ``7fb4a7a`` (release 1.2's records) ran ``.ci/run`` the same way, alone
on the machine: 44 steps passed, 0 failed, in 915 s. The ECO level's function lane was
the longest (813 s), and the ECO's layout took 302 s.

