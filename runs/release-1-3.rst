release-1-3: power recovery, the release run at 5b76807
=======================================================

Release 1.3 gates every SRAM clock with its access enable (specification, Power, P1) on
release 1.2's function, outline and targets. ``make release`` ran in a clean clone of
commit ``5b76807`` with an empty build folder, started at 15:13 UTC and ended at 18:41 UTC. The other work on the
machine at the same time was a clean-clone CI run of the same commit (44 passed, 0 failed,
1,131 s) and rule-deck draws of the ECO level (see below). Every power figure and every
figure on an SRAM path is an estimate, since the kit's SRAM views are typical only.

Layouts
-------

The layouts are those of the working tree's runs at ``1307c71`` and ``38b8e75`` byte for
byte: partition final DEF ``9cac1df9``, top ``83a5f4cd``, ECO ``0937d973``.

Verdicts
--------

.. code-block:: text

   ksme_chain, recorded: SIGNOFF PASS ksme_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ksme_chain, release: SIGNOFF PASS ksme_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kithara_sme, recorded: SIGNOFF PARTIAL kithara_sme (not signed off): 11 passed; not applicable: record; not run: ...
   kithara_sme, release: SIGNOFF PASS kithara_sme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   kithara_sme_eco1, release: SIGNOFF PASS kithara_sme_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   make: *** [Makefile:93: release] Error 1

The ECO level met its goals: 247 cells added (226 to 282 allowed), none removed, moved
or resized, 682 nets rerouted (at most 716), setup +1.7 ps (at least +0.7) and hold
+4.7 ps (at least +3.7), the die unchanged, 212.41 mW. ``make release`` ended at 18:41
UTC with exit 2, on the own check below.

===============================  ==================  ==================  ==================
Figure (sign-off)                ksme_chain          kithara_sme         kithara_sme_eco1
===============================  ==================  ==================  ==================
power                            42.55 mW            212.26 mW           212.41 mW
power goal                       none                at most 459.8 mW    at most 459.8 mW
setup WNS at SS                  +4.8 ps             +41.7 ps            +1.7 ps
hold WNS at FF                   +9.2 ps             +7.0 ps             +4.7 ps
timed endpoints                  36,042              53,546              53,706
===============================  ==================  ==================  ==================

Power before and after
----------------------

The tables are written by ``scripts/power_breakdown.py compare`` from the release run at
``2de18d8`` (release 1.2) and this one (the partition's recorded run and the top's
recorded run). The partition's own figure falls by 61% and the top's by 58%, 247.6 mW
under the goal. The top counts each partition at its run's 42.55 mW.

Partition, by class:

=============  ===========  ===========  =======
Class (mW)     release 1.2  release 1.3   change
=============  ===========  ===========  =======
internal            83.874       16.540  -67.334
switching            3.687        3.447   -0.240
leakage              1.749        1.764   +0.015
clock                2.774        2.594   -0.180
sequential           6.431        6.433   +0.002
combinational        2.010        1.972   -0.038
macro               98.896       31.553  -67.343
total              110.111       42.551  -67.560
=============  ===========  ===========  =======

Partition, by unit:

========================  ===========  ===========  =======
Unit (mW)                 release 1.2  release 1.3   change
========================  ===========  ===========  =======
``g_engine[0].u_engine``       35.115        9.375  -25.740
``g_engine[1].u_engine``       35.107        9.379  -25.728
``u_ltf``                      26.076       13.382  -12.694
``u_twiddle``                   6.800        3.648   -3.152
``u_taps``                      1.893        1.895   +0.001
``u_ctrl``                      0.261        0.261   +0.000
``g_node[1].u_node``            0.038        0.039   +0.002
``g_node[0].u_node``            0.037        0.037   +0.000
(no unit name)                  4.785        4.536   -0.249
total                         110.111       42.551  -67.560
========================  ===========  ===========  =======

Top, by class:

=============  ===========  ===========  ========
Class (mW)     release 1.2  release 1.3    change
=============  ===========  ===========  ========
internal            44.500       16.226   -28.273
switching           11.906       11.808    -0.099
leakage              1.190        1.222    +0.032
clock                6.287        6.353    +0.066
sequential          11.923       12.025    +0.101
combinational        9.272        9.662    +0.390
macro              483.358      184.223  -299.135
total              510.840      212.262  -298.578
=============  ===========  ===========  ========

Top, by unit:

=====================  ===========  ===========  ========
Unit (mW)              release 1.2  release 1.3    change
=====================  ===========  ===========  ========
``u_chain0``               110.111       42.551   -67.560
``u_chain1``               110.111       42.551   -67.560
``u_chain2``               110.111       42.551   -67.560
``u_chain3``               110.111       42.551   -67.560
``u_csi_store``             43.393       14.504   -28.889
``u_rxbus``                  4.699        4.796    +0.097
``u_tone_dist``              3.419        3.420    +0.001
``u_packer``                 2.045        2.042    -0.003
``u_schedule``               1.014        1.017    +0.003
``u_regs``                   0.245        0.242    -0.002
``u_ring``                   0.089        0.089    +0.000
``u_core_reset_sync``        0.013        0.013    +0.000
``u_ring_reset_sync``        0.002        0.002    +0.000
(no unit name)              15.479       15.932    +0.453
total                      510.840      212.262  -298.578
=====================  ===========  ===========  ========

The SRAMs' clock pins carry the change. In the partition the engines' register files
fell by 25.7 mW each, the LTF store by 12.7 mW and the twiddle table by 3.2 mW; at the top
the CSI store fell by 28.9 mW. This is the movable power that power-1 gave (67.34 mW a
partition, 28.90 mW at the top) within 0.02 mW, so the 21 new clock gates of a partition
and 8 of the top cost that little. The clock trees, registers and hold buffers moved by
under 0.5 mW, and P2 was not taken (specification, Power).

ECO level
---------

The ECO's goals are those of eco1-2. The rule deck of the ECO level draws a fifth of the
top's 1,444 windows, favouring those that hold more wires. The new cells (247 and 81 new
fillers) and the 3,436 sites that the stage refilled lie in 12 windows
(``scripts/eco_windows.py`` with ``reports/refilled_sites.txt``). The release run's own
draw reached 8 of them. The draws of seeds 1 to 11 (``signoff run signoff/kithara_sme_eco1.toml --only drc --seed N``,
each in its own folder) each reached the same 8 of the 12 windows, and none of the other
4 (columns 17 and 20 of the grid, rows 17 to 20, in the middle of the spine). Why the draw
passes them over was not looked into. The draws of seeds 1 to 3 were stopped
before their deck finished, and those of seeds 4 to 11 once their windows were known, so
that the release run could have the machine. So 8 of the 12 windows were checked, in the
release run's own draw, and 4 were not.

Own checks
----------

The flow check (17 of 17) and the equivalence of the final netlist with the RTL passed at
every level. ``make checks`` passed 18 of 19: the flat timing of the ECO level failed.

.. code-block:: text

   checks: check-flat-timing-kithara_sme_eco1 FAILED in 88 s
       CHECK FAIL flat_timing kithara_sme_eco1 final class_rest_setup_ss_func -15.5 >=0
       CHECK FAIL flat_timing kithara_sme_eco1 final setup_tns_ss_func -96.5 >=0
       CHECK FAIL flat_timing kithara_sme_eco1 final setup_wns_ss_func -15.5 >=0
   18 passed, 1 failed

The failing path is the ECO's read patch path, ``u_regs.dec_addr[4]`` to
``u_regs.resp_rdata[6]``, which sign-off's timing of the same layout, with the partitions
as their views, gives +1.7 ps. Flat timing of the top alone passed, as did every other
class of the ECO level (peak hops +102.9 ps, partition to top +127.8 ps, top to partition
+98.8 ps setup at SS). The miss stands in ``signoff/pending``, so ``make release`` exits
non-zero and release 1.3 is not signed off.

What is open
------------

* the ECO level's flat setup miss on the read patch path (-15.5 ps); the patch costs that
  path 112 ps on this top (eco1-2), and a faster patch or a less tight frozen decoder is
  the next work;
* 4 of the 12 rule-deck windows that hold the ECO's new cells or refilled sites, which
  eleven draws did not reach;
* the rest of the open items of release 1.2 (README).
