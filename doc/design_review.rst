Design review
=============

The architecture plan was reviewed against the requirements before any design work, and
a second review of the plan followed. Each row below is a fault that was shown with a
concrete failing case, the fix that the specification carries, and the bench run or
flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With overlapped stages, the first butterflies of a stage used a block shift
       chosen before the previous stage's maximum was known, so one block held two
       scalings.
     - The shift of stage s+1 comes from stage s's block maximum and is applied on
       stage s+1's output side at 19 bits; stage 0's comes from the LTF-3 maximum;
       stage s+1 starts four cycles after stage s's last butterfly.
     - ``scale`` (full-scale, tiny, and a largest point written last), every run's
       bit-exact tap check
   * - R2
     - high
     - A bare maximum ring never forgot a strong exponent, mixed the two engines'
       peaks, could not tell when all chains had contributed, and hung on a chain
       with no peak.
     - One lane per engine, each word tagged with its pass and a contributor mask;
       stale words are replaced, current ones merged; final at mask 1111; a missing
       or disabled chain contributes zero with its bit set.
     - ``peaks`` (strong then weak NDP, skewed chains, a disabled chain), ``stop``
   * - R3
     - high
     - Without removing the HE-LTF sequence, a flat channel's response spread over
       all 1,024 taps and the window kept about 6% of the energy.
     - The top applies the HE-LTF sign from a 1,024 x 2-bit table written over the
       ring.
     - ``flat`` (random sign table, flat channel, tap 0 checked)
   * - R4
     - high
     - With in-order pairing, one NDP that never came shifted every later report to
       the previous descriptor.
     - Each accepted descriptor opens a window; the first accepted NDP in it claims
       it; an expired window gives a header-only report.
     - ``drop`` (a dropped NDP and the next two headers)
   * - R5
     - high
     - With no decision at an NDP's start, full CSI slots, a reset or a twiddle fill
       in mid-NDP left stale sums that were reported as good.
     - One acceptance decision at the first tone of LTF 0 for all partitions: free
       slot, free LTF stores, out of reset and fill, open window.
     - ``backpressure``, ``core_reset``, ``fill``
   * - R6
     - high
     - Toggle handshakes across independent resets made a ring reset write register
       0 and a core reset repeat the last access.
     - Four-phase level handshake; each side ignores the other until it has seen it
       low after its own reset; core accesses in reset complete with an error.
     - ``core_reset``, ``ring_reset`` (each reset alone, an access in the first cycle
       after it)
   * - R7
     - medium
     - Clock gates closed during a synchronous reset left the engine's valid bits and
       the tap-write state unreset.
     - Every clock gate is enabled while its domain's reset is asserted; the reset is
       stretched to 16 cycles.
     - ``core_reset`` (reset in mid-transform); the four-state reset check
   * - R8
     - high
     - The logic budget between RVT flip-flops at SS was 546 ps, not 620 ps, and 15
       levels did not fit.
     - 575 ps with LVT flip-flops and clock cells, about 13 levels a stage, SLVT only
       on critical paths.
     - placed timing at SS in the runs table; the SLVT share
   * - R9
     - high
     - The spine's track count left out the CSI banks' own ports and blockage, and a
       68 um spine was 81 to 89% full.
     - An 80 um spine, banks in facing pairs with a pin channel each.
     - the top's global-route overflow and congestion map
   * - R10
     - medium
     - The LTF store was taken as free when the last stage 0 only began reading it,
       and a next NDP at that gap lost tones.
     - The store is released at a fixed count after the last tone, which gives the
       exact shortest gap G_MIN; an earlier NDP is skipped.
     - ``workload`` (NDPs at G_MIN), ``gap`` (one cycle inside G_MIN is skipped)
   * - R11
     - medium
     - Two engines' peaks in one lane, one after the other, reached the farthest
       partition at cycle 8, past the 7 allowed.
     - One lane per engine and one register per hop, so the result is everywhere by
       T + 5.
     - an assertion in ``kithara_sme`` on the peak ring, active in every bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - When every enabled chain stops early, the missing-chain time-out, which counts
       from the first chain to finish, never starts; the LTF stores stay busy and
       every later NDP is skipped until a reset.
     - A chain whose next tone is 256 cycles late (12,288 after the last tone of LTF
       0, 1 or 2) is declared missing; the NDP still gives a report and releases its
       slot and LTF stores.
     - ``stop`` (every chain stops, then a normal NDP), ``truncated``
   * - S2
     - high
     - With two engines the next NDP can be accepted while the previous one is still
       in its passes, and copying the configuration at acceptance changed the window
       and the enabled chains under the previous NDP's last pass.
     - A partition copies its window start when an NDP's first pass starts and holds
       it to the last tap; a chain disabled for the next NDP still finishes the
       current one.
     - ``config``
   * - S3
     - high
     - With several windows open, an NDP skipped inside the head window left that
       descriptor at the head, and the next NDP was reported under it.
     - Only one window is open at a time; an NDP refused inside a window retires its
       descriptor with a header-only report (status 2).
     - ``drop`` (an NDP refused inside a window, then the next one)
   * - S4
     - high
     - An LTF that ended early when the next one began left old sums in part of the
       store, and the chain, which still finished on time, was reported as good.
     - The top checks every chain's tones against the exact expected sequence; any
       break declares the chain missing for the NDP.
     - ``stop`` (a truncated LTF)
   * - S5
     - medium
     - The 2,048-bit sign table needs many ring writes, so a rewrite around an NDP
       gave some of its LTFs, or some of its tones, the wrong sign.
     - A ``SIGN_UPDATE`` bit that can be set only while no NDP receives tones; NDPs
       are refused while it is set; table writes without it fail with an error.
     - ``flat`` (the update protocol and both error cases)

Reading of the landed work
--------------------------

A reading of the first full pass's results found three faults in the implementation
rather than in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17

   * - ID
     - Severity
     - Finding
     - Fix
     - Covered by
   * - L1
     - medium
     - The floorplan sized the partition from each synthesis's cell area, so the outline
       moved with every netlist and the final layout stood at 68.4% against the 63% of
       the specification, while the utilization check accepted 58% to 70%.
     - The outline is fixed in the specification's section on the RTL freeze and taken
       as it stands by the floorplan scripts (core 179.28 x 146.34 um, die 181.44 x
       148.50 um; top die 372.924 x 377.19 um). The check holds the final layout to
       62% to 64%.
     - ``make check-utilization-ksme_chain`` and its bad input
       (``make check-utilization-bad``)
   * - L2
     - medium
     - Synthesis removed 298 register bits of the partition that nothing reads, and the
       block shift's branch for bit 15 could never be taken, so the RTL carried dead
       logic.
     - Each register is as wide as what reads it, and the branch is gone with 92 bits
       that only it used (RTL freeze moved to ``824382e``).
     - the bench, coverage, mutants and equivalence of both levels, rerun on the new RTL
   * - L3
     - low
     - The clean-clone CI took 106 minutes with a sign-off beside it, against the aim
       of 30 minutes, with both levels' simulation checks in one lane.
     - The steps were timed alone and the lanes rearranged, as the continuous
       integration guide gives them.
     - the clean-clone CI run of the release commit

Reading of release 1.0
----------------------

A reading of release 1.0 (commit ``e33dd17``, layouts of ``105d198``) listed what stood
between it and a block that chip integration can take. Each item is settled in release
1.1 by the change and the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 25

   * - ID
     - Finding
     - Fix
     - Covered by
   * - V1
     - A clean-checkout ``make signoff`` repeated release 1.0, but rewrote the table of
       own-check figures, which still held FAIL rows of an earlier outline beside the
       release's figures.
     - The table keeps only the rows of the run that the README cites, and earlier rows
       move to a history table.
     - the run record release-1-1
   * - V2
     - The top's layout did not repeat top-route-11 from the same netlist, views and
       placement, and the stage that varied was not found.
     - The repair stage had run on an uncommitted constraint. Layout stages record
       their commit, sign-off starts only from committed sources, the GDS carries no
       date and the flow's scripts are sourced in sorted order.
     - the run record top-repeat-1 (two builds from empty and one restarted give the
       same DEF and GDS)
   * - V3
     - CI's critical path was about 52 minutes against its 30-minute aim, mostly the
       top's layout checks of sign-off.
     - The flow's final stage of each level stops on its own reports, and sign-off's
       layout checks run in ``make signoff`` and ``make release`` only.
     - the continuous integration guide (a clean-clone run in 967 s)
   * - V4
     - The raw resets were bound by their ``set_max_delay`` alone, so a timing tool's own
       setup check counted their synchronizer inputs as unconstrained.
     - Each raw reset has an input delay at the clock of its synchronizer, with the
       bound kept.
     - ``make handoff`` read-back (no unconstrained endpoint in either mode)
   * - V5
     - The bench drove ``ring_in`` and ``ring_rst_n`` with delayed nonblocking writes,
       which Verilator resumes a ring cycle late.
     - Both are driven as the core reset is, and the ring's returned frames are taken
       100 ps after each edge.
     - every bench run prints its ring access count and round trips, which agree in
       both simulators
   * - V6
     - Mutants survived above the bars at both levels.
     - Two of the top's survivors now fail a run (``config`` and ``backpressure``). For
       each of the others the verification guide gives why the top's ports cannot see
       it, from the RTL and from port traces, and why the bench holds no assertion on a
       clock gate's enable.
     - the mutant check of each level
   * - V7
     - The rule deck ran on a fifth of each die's windows.
     - The ``drc`` check ran under further seeds on the release layouts.
     - the run record release-1-1, which gives the windows checked
   * - V8
     - The repository as cloned held no tag for release 1.0.
     - The README names each release by its commit and says that no tag is in the
       repository.
     - the README's table of releases

Review of the counter-read ECO
------------------------------

The plan of the counter-read ECO, the register change and the way it is built on the
routed top, was reviewed before release 1.2 against the requirements, the interface
specification, the register block's RTL and the top's flow. The rows that name sign-off
checks refer to the ECO level ``kithara_sme_eco1``. The bench run ``counters`` is added
to the testbench by the ECO's bench patch, so it runs on the ECO level alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A high-byte read returned the byte captured at the last low-byte read, however
       old. A monitor that read 0x0027 and then 0x0026, or polled 0x0027 alone, got
       0x00 while the counter had moved from 0x00F0 to 0x0110, with no error bit.
     - The rule covers both orders and a byte read alone: a capture serves at most one
       read of the other byte, and a read with no capture waiting returns the live byte
       (interface specification, Counter reads).
     - ``counters`` (every counter across a carry in both orders, a high byte and a low
       byte polled alone, interleaved pairs of two counters, reads in traffic)
   * - E2
     - high
     - The capture registers are new sinks of ``clk``. The ``frozen`` check compares the
       clock tree's cells, places and sinks, and one more pin on an existing leaf had
       taken that leaf's slew over its limit.
     - The new registers hang on a new leaf buffer driven from the net above the
       counters' leaf, its skew to that leaf is reported, and the registers and the
       buffer are listed with their reason under the frozen table's exceptions.
     - ``frozen`` and ``clocks``; the run record eco1
   * - E3
     - high
     - The routed top's rows are full of filler cells, so new cells legalized alone find
       no site, and a stock filler removal and refill would replace about 470,000
       fillers, each counted as a changed cell.
     - Fillers are removed only in a window around each new cell, every other instance
       is held fixed, the cells are legalized and the window is refilled. Every filler
       that no new cell covers is put back under its own name and place, so the frozen
       table needs no exception for them, and the patch deletes no gate.
     - ``frozen`` and ``placement``; the cells added and removed in the run record eco1
   * - E4
     - medium
     - The capture path is one gate long at FF, where the frozen top's hold slack is
       +8.8 ps, so a hold buffer or the new clock leaf breaks a cell goal taken from the
       patch's synthesis alone.
     - The cell goal adds an allowance for hold and clock buffers, derived in the run
       record.
     - ``goals``
   * - E5
     - medium
     - The nearest scan chain can be chain 77, whose flip-flops are on ``ring_clk``, so
       joining the new registers there mixes two clocks in one chain.
     - The new registers join a ``clk`` chain (0 to 76), which stays under 1,000
       flip-flops. The run record gives its new length.
     - the own scan shift check on the ECO layout
   * - E6
     - medium
     - The router's incremental pass can move neighboring nets, among them the H-tree
       trunk beside the bank row, and the plan compared no wires.
     - The nets whose wires changed are bounded and reported against the nets that the
       change touches. The H-tree's and the partitions' nets keep their wires.
     - ``frozen`` with the routed layers held; the run record eco1
   * - E7
     - low
     - A core reset between the two reads of a pair gives a mix of the old low byte and
       the reset value.
     - None in the logic. The interface specification states the mix, and software that
       sees ``RING_STATUS[0]`` set rereads the pair.
     - ``counters`` (a core reset between the reads of a pair in both orders, reads in
       the reset and in the first access after it)

Review of the SRAM clock gates (release 1.3)
--------------------------------------------

The plan P1 of the specification's section Power puts ``ksme_clock_gate`` in front of
every SRAM clock pin: one gate on ``ce`` for each single-port macro, one on ``ren`` and
one on ``wen`` for each register file, with ``scan_en`` as the test enable. The plan, the
RTL of the three wrappers and of the LTF accumulator, twiddle table, engine and CSI store,
and the flow's handling of gated macro clocks were worked through the cases below. The
layouts read are the partition's of 12:54 and the top's of 13:45 on the day of the review
(the top's second route; its first route is G9). Release 1.2's figures are those of its
release run at ``2de18d8``. Every slack on an SRAM path, and every power figure, rests
on the kit's typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Case worked
     - Outcome
     - Covered by
   * - G1
     - none
     - An enable falls while a pipeline still holds data: the LTF store's read and its
       write three cycles later, the engine's bank reads taken into ``bank_data`` behind
       the engine's own gate, the twiddle fill and reads, the packer's reads through
       ``read_bank``. The macro holds its array and read data on an edge with its
       enable low, so a gate that removes exactly those edges changes no read data.
     - No issue. Each wrapper, driven beside a free-clocked macro with random enables,
       addresses, data, long idle runs and LTF-style read-then-write, gave the same
       read data in all of 200,002 cycles (106,900 reads, 97,988 writes), and every
       edge with the enable high, and no other, reached the macro. The engine's last
       bank write comes before the peak exchange, so ``read_en`` and ``write_en`` are
       low when ``busy`` stops its clock and leave no gate open, as the partition's
       power in G10 bears out.
     - ``tests/cases/sram_gate_tb.sv`` by ``tests/cases/sram_gate_check.sh``; it fails
       as it must on a 256x128 gate opened by ``we``, a read gate opened by ``wen``, a
       256x64 gate tied open (edge count) and a gate without its latch
   * - G2
     - none
     - The whole design with the gates: NDPs at the shortest gap, backpressure, core and
       ring resets in the middle of an NDP and of a report, the twiddle fill.
     - No issue. All 12 bench runs pass in Verilator and in four states. The workload
       gives ``ndp_latency_cycles`` 2,790 and ``ndp_period_cycles`` 18,108.
     - ``make bench-verilator SIM_THREADS=2`` and ``make bench SIM_THREADS=2``
   * - G3
     - none
     - A core reset while a gate is shut, and the first cycles after it, in four
       states: are the 92 gates' enables and clocks known, and is any macro clocked
       while the reset is held?
     - No issue. From the edge after the first reset edge every enable and gated clock
       is known, and from the second reset edge every enable is 0. After the release
       each table takes exactly 256 gated edges, the other 20 gates of each partition
       and the CSI banks none, and the partitions are ready 792 cycles after the
       release. A reset in the middle of the fill, with the table's gate shut two cycles
       in three, refills all 1,024 table words to the first fill's values.
     - ``tests/cases/sram_gate_reset_tb.sv`` by
       ``tests/cases/sram_gate_reset_check.sh``; it fails as it must on a table whose
       write enable keeps no reset
   * - G4
     - low
     - The specification's section on resets says that every clock gate is enabled
       while its domain's reset is asserted, and P1 says that no macro is clocked
       during a reset. The SRAM gates are not enabled by the reset, and an access issued
       in the cycle before the first reset edge still lands on that edge (G3 saw the
       four tables' fill writes do so).
     - Both sentences need a change in the specification: the rule on reset holds for
       the gates in front of registers, and a macro is clocked on no edge after the
       first edge that samples the reset. The late access is harmless, because the
       fill restarts and an NDP cut by a reset is lost.
     - the reset run of G3, which counts the enables high at a reset's first edge
   * - G5
     - none
     - Scan shift through the gates: the test enable is ``scan_en``, 1 in ``shift``
       (case analysis) and 0 in ``func``. In shift every macro is clocked as before, in
       capture the gate follows the macro's own enable. The gates are latches, in no
       chain.
     - No issue. Shift phases with the test enable high passed every edge to the macros
       (30,167 cycles in G1). The chains are those of release 1.2: 16 of 501 or 502
       flops in the partition, 78 at the top with the longest at 949. The scan enable's
       buffer tree now meets clock inverters and counts them as inverters. The macros
       were the only observers of their enables before and still are, so no fault
       becomes unobservable.
     - G1's shift phases; ``make check-scan-ksme_chain`` and
       ``make check-scan-kithara_sme`` on the new layouts
   * - G6
     - none
     - A glitch on a gated clock when an enable changes while the clock is high, and
       the gate latch's own timing.
     - No issue. Every gated clock rose half a period after the clock's fall and fell
       with the clock, with 6,028 enables changed in the high phase. In the layouts the
       enable setup at SS is at least +102.6 ps at the partition's 84 gates and +97.4
       ps at the eight CSI gates, where repair upsized the gate (91.9 ps of library
       setup) and its clock pin comes 74 ps before the launching register's. Enable hold
       at FF is at least +97.5 ps.
     - G1's pulse checks; flat timing of the new layouts (ICG enable pins)
   * - G7
     - none
     - The hold-critical boundaries at FF, setup at SS, and the macros' clocks, which
       now come through a gate and the tree buffer behind it.
     - No issue. Flat timing, release 1.2 against P1: peak hops setup +79.2 to +102.9
       ps (SS), hold +104.9 to +110.9 ps (FF); partition to top setup +87.5 to +128.0,
       hold +16.4 to +15.0; top to partition setup +105.8 to +97.2, hold +83.9 to
       +77.7; whole design setup +2.6 to +10.7, hold +3.0 to +7.0. Macro input hold at
       FF is +11.9 ps in the partition and +14.4 ps at the CSI banks, whose clock now
       comes 40.7 ps after the write registers'. Clock tree at SS: insertion 423.4 to
       393.6 ps, skew 45.2 to 31.8 ps, tap spread 1.0 ps, macro clock pins 353.9 to
       388.2 ps against registers 361.9 to 393.6 ps. Hold buffers: partition 3,411 to
       2,132 (2.53%), top 6,262 to 6,594 (6.02% on the first route), under 7%.
     - ``make check-flat-timing`` and ``make check-clock`` on the new layouts (the
       top's hand-off constraints written from its new final database); the flow's
       timing reports (partition +5.3 ps setup, +9.5 ps hold; top +43.8 and +8.0)
   * - G8
     - low
     - The top balances its register branch against the partition's latest clock path
       in its view less a fixed spread. The view's latest path fell from 237.5 to 188.0
       ps, while the partition's mean register latency at SS fell only from 216.2 to
       196.1 ps, because the latest sink had been an SRAM clock pin.
     - The spread must be measured again on the new partition, as the run record
       top-route-6 asks; the top's settings now carry 7.6 ps. P1's paragraph on the
       layout should also say what was built: 16 of the partition's 21 gates drive a
       tree buffer and five drive the pin, the tree builder puts the gates about 60 ps
       ahead of the registers so the macros are clocked with them, and the comment in
       the top's clock stage that gives each CSI bank a buffer of its own, never behind
       a gate, no longer applies.
     - G7's flat timing and clock figures
   * - G9
     - medium
     - The top's first route of P1.
     - It left 62 violations, 54 of them on M6, around x = 271 um over
       ``u_csi_store.g_chain[3].g_bank[1]``, where release 1.2 routed clean. The route
       stage now leaves half of M6 in the spine to the grid's via stacks, and the next
       route closed with none. The run record must give both routes.
     - the router's violation report of each route
   * - G10
     - medium
     - The top's power target of 459.8 mW, with each partition counted at its own run's
       figure.
     - The partition's power check on its new layout gives 42.55 mW (110.11 in release
       1.2, about 43 planned). The top was not measured; with the top's own logic at
       release 1.2's 70.40 mW less the 28.9 mW that P1 moves, it comes to about 212 mW
       (estimate). Nothing judged the 459.8 mW: it needs a goal on ``power_mw`` at both
       top levels, which the sign-off configurations now carry. The top's figure counts
       only a partition run that passed whole on the same GDS and RTL.
     - the power check of ``ksme_chain``; the goal at ``kithara_sme`` and
       ``kithara_sme_eco1``
   * - G11
     - medium
     - The ECO level's goals come from the frozen top of release 1.1: setup at least
       +42.8 ps (its +43.8 ps), hold at least +2.9 ps (its +4.9 ps less 1.7 ps that the
       new leaf took from a CSI bank on its own buffer), 855 nets rerouted, 216 to 264
       cells, and the reference registers of its port budgets. P1 rebuilds that frozen
       top and takes the CSI banks off their buffers.
     - The plan must say how ``kithara_sme_eco1`` follows: its goals and reference
       registers derived again from the new frozen top, with the derivation in the run
       record, before its sign-off counts for release 1.3.
     - the ECO level's sign-off (goals, frozen, port references) on the new top
   * - G12
     - none
     - The sign-off's mutants and coverage with the new wrapper text, where the
       partition stood at 26 of 30, the least the bar allows.
     - No issue at the partition: 28 of 30 caught (93.3%), control 15 of 20 (75%).
       ``u_ltf.g_bank[1].u_bank.ce`` stuck at 1 at the macro's ``ce_in``, a survivor in
       release 1.2, is now set aside, since only the macro's idle pin sees it. The
       top's mutants and the coverage of either level were not run.
     - ``signoff run signoff/ksme_chain.toml --only mutants``
   * - G13
     - none
     - The macro models with ``ce_in`` low. The project's models hold the read data,
       as the specification's section on memories states. The kit's own fakeram model
       drives it unknown on an edge with ``ce_in`` low.
     - No issue. In ``func`` the gate removes every such edge, so the design no longer
       depends on that hold. In ``shift`` the read data is not used.
     - G1

The following were not run: the top's mutants, coverage at either level, a whole
sign-off run of either level on the new layouts, and the ECO level. The flat timing,
clock and scan figures above come from the project's own checks, run on copies of the
new layouts without recording their figures.
