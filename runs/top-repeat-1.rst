top-repeat-1: builds of one commit repeat, from empty and restarted
===================================================================

The release-1 record found that the top's layout did not repeat top-route-11 (532,920
against 533,231 components in the final DEF, sign-off setup +31.7 against +43.8 ps),
although both were taken for builds of the same netlist, partition views and placement.
This record finds the first stage that differs, its cause, and shows that every build
of one commit now gives the same databases, DEF and GDS.

Cause
-----

The DEF written after each stage of the two layouts was compared by its MD5 sum. Every
stage up to the clock tree is the same file in both. The repair stage is the first that
differs:

================  ==========  ==============  ==============
Stage             Components  release-1       top-route-11
================  ==========  ==============  ==============
floorplan         47,133      ``522dc474``    ``522dc474``
placed            53,337      ``506de2f9``    ``506de2f9``
clock             54,470      ``e0555150``    ``e0555150``
repaired          57,572      ``50377000``    ``5adf1c40``
final             533,231     ``3728dbfc``    ``20f0b072``
================  ==========  ==============  ==============

(The component counts are top-route-11's; release-1's repaired stage holds 57,606 and its
final 532,920.) The repair stage was then run alone on release-1's clock-tree database,
whose ``.odb`` is byte for byte that of top-route-11:

================================================  =======  ================
Run of the repair stage on the same ``clock.odb``  Threads  ``repaired.def``
================================================  =======  ================
release-1's constraints, machine idle               8        ``50377000``
release-1's constraints, beside another run         4        ``50377000``
release-1's constraints, once more                  8        ``50377000``
constraints of ``95ec216``                          4        ``5adf1c40``
================================================  =======  ================

So the stage repeats at 4 and 8 threads and under load, and the two layouts differ
because their constraints differ. top-route-11 had been built while the raw resets'
input delay was an uncommitted change to ``constraints/kithara_sme.ports.sdc``,
committed later as ``95ec216`` and taken back in ``105d198``, ahead of release-1. The
input delay leaves the clock tree as it is and changes what repair sees first
(``u_packer.rpt_tdata[67]``, 774 against 779 resized gates in the first round). The
record named ``ff5506e``, a commit that could not rebuild the layout.

Fix
---

* Each layout stage writes its commit beside its time in ``logs/times.txt``, with
  ``-dirty`` where the sources differ from it, and ``make signoff`` and ``make release``
  start only from sources that a commit holds (``make source-clean``, which fails on a
  changed file).
* The merged GDS has no dates in its library header. KLayout wrote the time of writing
  there, so two builds of one layout gave two files. The partition is merged by the
  top's script now, whose GDS has the same shapes as the earlier merge on every layer
  (XOR over all layers of the release-1 partition: none differ).
* The flow's Tcl library is sourced in sorted order, since ``glob`` returns files in
  the file system's order.

Each of the other causes that could make a stage vary was ruled out by what the
comparison shows. No stage reads a file that an earlier build left: the provisional
abstract is read only when ``CHAIN_VIEWS`` names it, and a restarted build reads its
stamps only to skip stages whose sources are unchanged. Every step runs at the thread
count on the command line, and the repair stage repeats at 4 threads as at 8. No step
of the flow has a run-time limit. No Python script of the flow takes an order from a set
of strings or from the file system: the one folder listing (the hand-off manifest) is
sorted.

Builds after the fix
--------------------

Commit ``874b438``, which also gives the raw resets their input delay again (as the
release asks), was built four ways at 8 threads, with other runs beside them:

* A and B, clean clones with empty build folders, ``make release`` and ``make
  layout-ksme_chain gds-kithara_sme``, at the same time;
* C1, a copy of B's build folder with the top's clock stamp removed, which restarts
  the top from its saved placement;
* C2, release-1's build folder of ``105d198`` under a clone of ``874b438``, which
  redoes the stages whose sources changed.

=======================  ==============  ==============  ==============  ==============
File                     A               B               C1              C2
=======================  ==============  ==============  ==============  ==============
partition ``final.def``  ``66fbd9a8``    ``66fbd9a8``    (B's)           ``66fbd9a8``
partition ``final.gds``  ``cc4da248``    ``cc4da248``    (B's)           ``cc4da248``
top ``repaired.def``     ``5adf1c40``    ``5adf1c40``    ``5adf1c40``    ``5adf1c40``
top ``final.def``        ``20f0b072``    ``20f0b072``    ``20f0b072``    ``20f0b072``
top ``final.gds``        ``b3f0d676``    ``b3f0d676``    ``b3f0d676``    ``b3f0d676``
=======================  ==============  ==============  ==============  ==============

Every stage's DEF of A and B is the same file, at both levels, and so are the
partition's views at each corner. The top's final DEF is top-route-11's
(``20f0b0729b9ae8b58f364556da068d1b``, 533,231 components), since it has the same
constraints. The partition's final DEF is release-1's, whose layout this release does
not change.

C2 kept the partition's synthesis, whose sources had not changed, and redid every later
stage of both levels. All four builds ran while other layouts and sign-off runs loaded
the machine (a load of 16 to 28 on 15 cores), so none of the stages depends on load.

Not checked
-----------

Builds at other thread counts were not compared beyond the repair stage above. The
databases (``.odb``) of A and B were not compared byte for byte, only the DEF written
from each.
