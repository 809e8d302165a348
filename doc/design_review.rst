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
     - A second time-out of 17,408 cycles from the NDP's start declares every
       unfinished chain missing; the NDP still gives a report and releases its slot
       and LTF stores.
     - ``stop`` (every chain stops, then a normal NDP)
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
