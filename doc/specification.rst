Kithara-SME specification
=========================

Kithara-SME is the Wi-Fi sensing measurement engine of a 4x4 Wi-Fi 7 access point.
In a trigger-based sounding exchange up to four responders each send one stream of the
4x4 P-matrix over four 2x HE-LTF symbols at 160 MHz. For every NDP the engine separates
the four streams on each of the four receive chains, turns each stream into a 64-tap
channel impulse response with a 1,024-point radix-4 inverse transform, aligns the four
chains to a common exponent and sends the result to the MAC as one report.

The design runs at 1.35 GHz (740.7 ps) in ASAP7. It is built as four copies of one
hardened partition, ``ksme_chain`` (instances ``u_chain0`` to ``u_chain3``), around the
top level ``kithara_sme``, which holds the spine logic and the CSI store. The ports and
registers are given in the interface specification (doc/interface.rst). This document
gives the behaviour, the arithmetic, the sizes and the floorplan.

.. contents::
   :local:

Normal operation
----------------

Software loads the HE-LTF sign table and the schedule over the register ring, then
sets ``CTRL.run``. The schedule timer then counts, and each enabled schedule entry
becomes due once a frame. A due entry is issued to the MAC as a descriptor on the
``desc_`` port. When the MAC accepts it, an NDP window opens. The MAC sends the trigger
frame, the responders answer with one NDP, and the receiver's FFT delivers the tones
of four HE-LTF symbols on each chain.

At the NDP's first tone, (LTF 0, tone 0), the top decides once whether to accept the
NDP. An accepted NDP claims the open window's descriptor and a CSI slot. Each partition
accumulates its chain's tones into the four stream sums, transforms each stream,
exchanges its peak with the other partitions, scales its 64 window taps to the common
exponent and writes them into the CSI store. When all four partitions have written every
tap, the packer sends the report on ``rpt_``, and the slot is freed when the last beat is
accepted.

The receive path's 520-bit decoded-data bus passes through the spine on its own in
exactly three cycles and is not touched by any of this.

Sizes and budgets
-----------------

Tone rate and NDP length
~~~~~~~~~~~~~~~~~~~~~~~~

Each chain delivers at most one tone every four cycles. An NDP has four LTF symbols of
1,024 tones, so a chain's NDP lasts at least 4 x 1,024 x 4 = 16,384 cycles, and its last
tone comes 16,380 cycles after its first at the earliest.

The receiver also bounds how slowly the tones come. A 2x HE-LTF symbol of IEEE 802.11ax
lasts 6.4 us plus a guard interval of 0.8 or 1.6 us, so at most 8.0 us, which is 10,800
cycles. The FFT sends a symbol's tones only after it has received the symbol and keeps
pace with the air. An LTF's 1,024 tones therefore come within one symbol period (10.5
cycles a tone on average), and the first tone of the next LTF comes at most one symbol
period after the first tone of the previous LTF. At the top rate that is at most
10,800 - 4 x 1,023 = 6,708 cycles after the previous LTF's last tone. An NDP at the
slowest pace lasts about 4 x 10,800 = 43,200 cycles.

The top's gap time-outs (see Reception) are set from these figures:

==========================================  ==========  ======================================
Gap on one chain                            Time-out    Margin
==========================================  ==========  ======================================
to the next tone of the same LTF            256         about 30 tone times of 8.44 cycles
                                                        (160 MHz samples)
from the NDP's start to the first tone      256         the same
from the last tone of LTF 0, 1 or 2         12,288      a whole symbol period and 1,488 cycles
                                                        (1.1 us) for the FFT's latency to vary
                                                        from one symbol to the next
==========================================  ==========  ======================================

A chain that stops inside an LTF is therefore declared missing at most 256 cycles after
its last tone. Once any chain finishes, every chain still receiving is declared missing
at most 256 cycles after that chain's last tone. An NDP in which no chain finishes waits
for the 12,288-cycle time-out of any chain that stops after the last tone of LTF 0, 1 or
2, and is then reported up to about 12,288 + 2,900 cycles after its last tone, beyond
the 6,144-cycle deadline. Any other truncated NDP is reported within the deadline.

Deadline budget
~~~~~~~~~~~~~~~

Every tap of an NDP must be in the CSI store within 6,144 cycles of the NDP's last tone
(10,240 with one engine). A pass transforms one stream in each engine, so two engines
need two passes and one engine needs four.

============================================  ==============  ==============
Step (cycles after the last tone)             Two engines     One engine
============================================  ==============  ==============
last read-modify-write and pass start         16              16
five stages of 256 butterflies, per pass      1,280           1,280
stage-boundary waits (4 x 4), per pass        16              16
pipeline drain, per pass                      16              16
peak exchange, per pass                       at most 12      at most 12
tap read-out, 32 words per stream, per pass   64              32
last CSI writes                               8               8
total                                         about 2,830     about 5,450
deadline                                      6,144           10,240
============================================  ==============  ==============

Tap writes never wait on the packer's reads of the CSI store (see CSI store below), so
no allowance is made for them.

Shortest NDP gap
~~~~~~~~~~~~~~~~

The LTF store is read every cycle by stage 0 of each pass, so it is free only once the
last pass's stage 0 has read it. With two engines that is about 1,380 + 280 = 1,660
cycles after the last tone, and with one engine about 3 x 1,380 + 280 = 4,420. The
partition releases its LTF store at a fixed count after its chain's last tone, so the
shortest gap is exact. When the chains finish together, the count is 70 cycles (144
with one engine) longer than that stage 0 needs. A chain that finishes later holds up the first peak exchange of the
partitions that finished before it, and a partition held up by more than those 70
cycles releases later. With two engines that happens when another chain's last tone
comes more than 73 - h cycles after the partition's own, or another chain is declared
missing more than 1,380 - h cycles after it, where h (1 to 3) is the number of peak
chain hops from the other chain's partition. The interface specification gives the
release cycle. A later release still comes at most 1,648 cycles (4,326 with one engine)
after the last chain's last tone, before that chain's own release, so the shortest gap
after such an NDP is ``G_MIN`` as well.

==============================================================  ===========  ==========
Figure                                                          Two engines  One engine
==============================================================  ===========  ==========
``G_MIN``: first tone of NDP n+1 after last tone of NDP n         1,728        4,480
NDP period at the shortest gap (16,380 + ``G_MIN``)              18,108       20,860
bound on the mean period (goal ``bench_ndp_period_cycles``)     22,528       22,528
==============================================================  ===========  ==========

A gap is counted at the ``tone_`` ports, from the last tone of the NDP on any chain to
the first tone of the next NDP on any chain. A chain declared missing (see Reception)
counts as ending in the cycle in which it is declared, that of the tone that breaks its
sequence or that of the time-out, so the gap then starts at the later of that cycle and
the last tone. An NDP whose first tone comes ``G_MIN`` cycles or more after the
previous NDP's end is accepted if the other conditions hold. One that comes one cycle
earlier is skipped and counted.

Logic budget per stage
~~~~~~~~~~~~~~~~~~~~~~

At SS the cycle of 740.7 ps less 22 ps of setup uncertainty leaves 718.7 ps. With 5%
late derate on the launch path, an LVT scan flip-flop's clock-to-output (about 77 ps,
81 ps derated) and setup (about 25 ps) leave about 575 ps of logic, or about 13 levels
at 40 to 45 ps. With RVT flip-flops it is about 545 ps. A macro read (218 ps, plus 10%
for the typical-only view and 5% of derate) leaves about 420 ps to the next register,
so each SRAM output goes through a few gates at most before a register. Multipliers take
two stages.

Spine track count
~~~~~~~~~~~~~~~~~

At a vertical cut beside the innermost CSI banks the spine carries, horizontally:

=================================================  =======
Nets                                               Tracks
=================================================  =======
receive bus                                        520
ports of the banks on the far side of the cut      about 414
tone paths to the east partitions (2 x 37)         74
peak lanes between west and east (2 x 44)          88
tap write ports of the east partitions             about 140
H-tree trunk, double spacing                       about 8
total                                              about 1,244
=================================================  =======

M4 to M7 give about 20 horizontal tracks per micron over the 80 um spine where no macro
blocks them (M4 at 48 nm and M6 at 64 nm; M5 and M7 are used vertically at the top but
run horizontally inside the spine). The banks block M1 to M4 over 42 um of the height,
so about 1,600 usable tracks remain at the cut after power straps, and the cut is
about 78% full. At 68 um it would exceed 90%, so the spine stays at 80 um.

Cell counts and the number of engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated 65,000 cells for a partition and 32,000 for the top's own logic. At
the first synthesis the partition came to 42,242 cells with two engines (run
chain-synth-1). With one set of plain synthesis settings, two engines gave 43,052 cells
and one engine 25,687 (run chain-synth-engines), so ``ENGINES`` is 2, the nearer to
the estimate. The top's own logic came to 41,033 cells (run top-synth-1),
about 9,000 over its estimate; 12,003 of its cells are flip-flops, most of them in the
64 schedule entries, the sign table and the receive bus. Neither level was padded or
cut to meet its estimate.

The planned sizes are corrected to the frozen RTL and its release layouts (release-1)
as follows. Placed cells are sign-off's count of the final layout, with the clock trees,
the H-tree, repair and hold buffers and the taps, and without fill.

=============================  ==========  ================  ===========  ======
Level                          Plan        Synthesized       Placed       SRAMs
=============================  ==========  ================  ===========  ======
``ksme_chain`` (each)          65,000      39,285            45,859       13
``kithara_sme``, own logic     32,000      43,508            58,756       8
whole design                   292,000     200,648           242,192      60
=============================  ==========  ================  ===========  ======

The whole design comes to about 242,000 placed cells against the plan's 292,000, since
each partition synthesizes to about 40% fewer cells than its estimate, as it has since
the first synthesis (chain-synth-1). Nothing was added to reach the planned count.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts standard cells, taps and macros over the core area. The partition's
macros are five ``fakeram_256x128`` (16.72 x 84.0 um, 1,404 um2 each) and eight
``fakeregfile_128x64`` (8.36 x 33.6 um, 281 um2 each), 9,270 um2 in all. For a cell
area A the core area at 63% is (A + 9,270) / 0.63. At the planned 65,000 cells of about
0.12 um2 (7,800 um2) that gives 27,100 um2, for example 184 x 148 um. The first full
pass fixed the outline from its final layout (see the section on the RTL freeze).

Clock insertion and hold budget across the H-tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion-delay target is 650 ps at SS. About 230 ps go to the H-tree from the root
to a partition's ``clk`` pin and at most 380 ps to the partition's own tree, leaving
40 ps. The common point of two partitions' clocks is the H-tree's center, so about
470 ps of each side is unshared (the H-tree from the center to the tap, about 90 ps,
and the partition's tree, about 380 ps). With 5% early and late derate that is about
47 ps of pessimism at SS and about 24 ps at FF for a path from one partition to the
next. With 8 ps of hold uncertainty and 25 ps of tap spread, a hop between partitions
needs about 80 ps of hold margin at SS and about 57 ps at FF.

The margin is built into the receiving side. A partition's inputs carry a minimum input
delay that stands for the shortest path from the sending register, and the receiving
register's path from the pin is padded until hold is met against it. The partition's
input budgets are in the per-partition budgets below.

IR drop
~~~~~~~

Static IR drop is limited to 3% of the supply per rail. The limit is shared between the
levels, since their drops add: 2.0% for the top (bumps to the partition pins and the
top's cells) and 1.0% inside a partition. The macros are counted at 2.4 mW for each
``fakeram_256x128``, 1.6 mW for each ``fakeram_256x64`` and 1.1 mW for each
``fakeregfile_128x64``. These macro powers are estimates.

Architecture
------------

Names
~~~~~

=====================================  ==========================================
Item                                   Name
=====================================  ==========================================
top level                              ``kithara_sme``
partition                              ``ksme_chain``, ``u_chain0`` to ``u_chain3``
sizing parameter                       ``ENGINES`` (1 or 2), set to 2
modes                                  ``func``, ``shift``
clocks                                 ``clk`` (740.7 ps), ``ring_clk`` (4 ns)
resets                                 ``rst_n``, ``ring_rst_n``, active low
=====================================  ==========================================

Units of the partition
~~~~~~~~~~~~~~~~~~~~~~

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
``ksme_ltf_accum``     Read-modify-write of one 128-bit LTF store word per tone, and the
                       largest magnitude of each stream in LTF 3.
``ksme_fft_engine``    One radix-4 butterfly per cycle on a banked store of four two-port
                       128x64 banks, with block floating point and a three-multiplier
                       complex product. ``ENGINES`` copies run in lock-step.
``ksme_twiddle``       The twiddle table and the sequencer that fills it after reset.
``ksme_tap_extract``   Peak of the window taps in stage 4, the read-out of the 64 taps,
                       scaling to the common exponent and the tap writes to the top.
``ksme_peak_node``     One hop of the peak chain for each engine's lane.
``ksme_chain_ctrl``    NDP reception, pass sequencing and the LTF store release count.
=====================  ===================================================================

Units of the top
~~~~~~~~~~~~~~~~

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
``ksme_tone_dist``     Tone entry registers, HE-LTF sign, NDP start detection, chain
                       sequence checks and time-outs, and the acceptance decision.
``ksme_csi_store``     Eight ``fakeram_256x64`` banks behind a four-to-eight crossbar.
``ksme_packer``        Report jobs, header and tap beats on the 128-bit stream.
``ksme_schedule``      64 schedule entries, the frame timer, descriptor issue and the
                       NDP window.
``ksme_ring``          The ring station at 250 MHz and its crossing to ``clk``.
``ksme_regs``          Control, status and counter registers in the ``clk`` domain.
``ksme_rxbus``         The receive bus's entry, center and exit registers.
``ksme_reset_sync``    Reset synchronizer and stretcher for each clock domain.
=====================  ===================================================================

Memories
~~~~~~~~

====================  ======================  =============  =====
Use                   Macro                   Per partition  Total
====================  ======================  =============  =====
LTF store             ``fakeram_256x128``     4              16
twiddle table         ``fakeram_256x128``     1              4
engine stores         ``fakeregfile_128x64``  8              32
CSI store (top)       ``fakeram_256x64``                     8
====================  ======================  =============  =====

Every macro sits behind a wrapper. The kit's views are typical only (0.7 V, 25 C), so
their timing is derated by 10%. Read data appears after the rising clock edge that
samples the address, with a clock-to-output of 218 ps. The behaviour that the design
relies on is as follows.

* ``fakeram_256x128`` and ``fakeram_256x64`` are single-port. With ``ce_in`` high and
  ``we_in`` high, ``wd_in`` is written and ``rd_out`` returns the old word. With
  ``ce_in`` low, the array and ``rd_out`` keep their values.
* ``fakeregfile_128x64`` has a read port (``rclk``, ``ren_in``, ``raddr_in``,
  ``rdata_out``) and a write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
  ``wmask_in``). A write changes only the bits whose mask bit is 1. A read of the word
  being written in the same cycle returns the old word. With ``ren_in`` low,
  ``rdata_out`` keeps its value. The design never reads a word in the cycle it is
  written.

Tone path and HE-LTF sign
-------------------------

Tones arrive on the west edge, chain c on slice c of each ``tone_`` port. The FFT sends
the 1,024 tones of each LTF in ascending order, LTF 0 to LTF 3. The top registers each
tone, multiplies it by the HE-LTF sign of its tone index and sends it to the partition
as a 13-bit signed I/Q pair. The sign table holds two bits per tone:

=====  ========
Code   Sign
=====  ========
00     0 (null)
01     +1
10     0 (null)
11     -1
=====  ========

The table is reset to +1 for every tone. The four chains read it in turn, one chain a
cycle. Each tone is carried through four registers, during which its chain's turn comes
exactly once, so every tone reaches its partition a fixed number of cycles after it
arrives, the same for all four chains.

The table can be written only while ``SIGN_UPDATE`` is 1. Software sets the bit, which
succeeds only while no NDP is receiving tones, writes the table and clears the bit. While
it is 1 every NDP is refused. A table write with the bit at 0 completes with an error
and changes nothing.

NDP acceptance, pairing and errors
----------------------------------

Reception
~~~~~~~~~

The top tracks one NDP at a time. While it is idle, only a tone (LTF 0, tone 0) on an
enabled chain starts an NDP, and every other tone is ignored. In the cycle in which an
NDP starts, a tone other than (LTF 0, tone 0) is ignored, and its chain still expects
(LTF 0, tone 0). From the start on, each enabled chain must deliver exactly the tones
(LTF 0, tone 0) to (LTF 3, tone 1,023) in order. The top checks every tone against the
next one expected for its chain:

* A tone that matches is forwarded, if the NDP was accepted.
* The chain finishes with (LTF 3, tone 1,023).
* A tone that does not match (a lost, repeated or late tone, or an LTF that ends early
  because the next began) declares the chain missing. None of its later tones in this
  NDP is forwarded.
* A chain whose next tone comes 256 cycles or more after its previous tone is missing.
  For the chain's first tone the count starts at the NDP's start, and after the last
  tone of LTF 0, 1 or 2 the limit is 12,288 cycles.
* A chain whose last tone comes 256 cycles or more after the first chain's last tone is
  missing.

A time-out declares the chain missing in the cycle in which it runs out, so a tone that
arrives in that very cycle is too late. The NDP ends when no enabled chain is still
receiving, and the top is then idle again. Tones of a disabled chain are ignored. A
skipped NDP is tracked in the same way, so that its tones are not taken for a new NDP.

A missing or disabled chain contributes a zero peak with its mask bit set, its taps are
written as zero, and its bit is set in the report header. An NDP in which every chain is
missing still gives a report, so its slot and descriptor are released.

Acceptance
~~~~~~~~~~

At the start of an NDP the top accepts it when all of these hold:

* a descriptor's window is open;
* a CSI slot is free (the lowest-numbered free slot is then reserved);
* every partition's LTF store is free;
* every partition is out of reset and has filled its twiddle table;
* ``SIGN_UPDATE`` is 0.

Otherwise the NDP is skipped in every partition and ``SKIP_COUNT`` is incremented. If a
window was open, its descriptor is retired with a header-only report of status 2
(refused), so that a later NDP is never paired with the wrong descriptor.

Configuration
~~~~~~~~~~~~~

``CHAIN_EN`` and ``WIN_START`` can be written at any time. The top copies them into
shadow registers when it accepts an NDP, and each partition copies its window start
again when the NDP's first pass starts and holds it until the NDP's last tap is written.
A change therefore takes effect from the next accepted NDP, even when that NDP is
accepted while the previous one is still being transformed. An NDP, accepted or
skipped, tracks the chains that ``CHAIN_EN`` enables at its start.

Schedule and descriptor pairing
-------------------------------

The schedule timer counts ``clk`` cycles while ``CTRL.run`` is 1 and is held at 0
otherwise. It wraps after ``(FRAME + 1) x 64`` cycles. Entry i is due when its enable
bit is set and the timer reaches ``TIME x 64 + i``. A due entry waits as pending until it
is issued, and an entry that falls due again while still pending is issued once. An
entry stops pending when its descriptor is presented on ``desc_``, so a due while it
waits there makes it pending again. An entry that is disabled while pending is still
issued once. Write ``FRAME`` only while ``CTRL.run`` is 0.

Only one window is open at a time. When no window is open, no descriptor is waiting on
the port and the report queue has room, the pending entry with the lowest index is
presented on ``desc_``. The report queue holds four reports, so no descriptor is issued
while four issued descriptors have no completed report, and an NDP that comes then finds
no window and is skipped. When the MAC accepts it (``desc_valid`` and ``desc_ready`` at
edge h), its window opens in the next cycle for ``WINDOW x 16`` cycles, so it serves the
NDPs whose first tone is sampled at edges h + 1 to h + 16 x ``WINDOW``. From the transfer
on, no descriptor is issued until the window closes. The window closes in one of three
ways:

======================================  ====================================
Event                                   Result
======================================  ====================================
an NDP starts and is accepted           the NDP claims the descriptor
an NDP starts and is refused            header-only report, status 2
the window runs out with no NDP start   header-only report, status 1
======================================  ====================================

An NDP that starts with no window open is skipped and counted, and gives no report.

The transform
-------------

Stream separation
~~~~~~~~~~~~~~~~~

For tone k of LTF n with signed input y = sign(k) x (I + jQ), the accumulator adds
``P[s][n] x y`` to stream s, where LTF 0 writes instead of adding and P is the 4x4
P-matrix of IEEE 802.11ax (rows are streams, columns are LTFs)::

    P = [ +1 -1 +1 +1 ]
        [ +1 +1 -1 +1 ]
        [ +1 +1 +1 -1 ]
        [ -1 +1 +1 +1 ]

Each stream value is 16-bit signed I and Q; the sum of four 13-bit values cannot
overflow. The LTF store word for tone k holds streams 0 to 3 in bits [31:0] to
[127:96], each as {Q, I} with I in the lower half. The bank is k[9:8] and the address
k[7:0]. During LTF 3 the accumulator keeps, for each stream, the largest of ``max(|I|, |Q|)``
over the values it writes.

Inverse transform
~~~~~~~~~~~~~~~~~

Each stream is transformed by a 1,024-point radix-4 decimation-in-frequency inverse DFT
in five stages. For stage s (0 to 4) let ``Q = 256 / 4^s``. Butterfly (g, j), with
j < Q, takes the points ``p_m = g x 4Q + j + m x Q`` for m = 0 to 3 and computes::

    a0 = x0 + x2      a1 = x0 - x2      a2 = x1 + x3      a3 = j x (x1 - x3)
    y0 = a0 + a2      y1 = a1 + a3      y2 = a0 - a2      y3 = a1 - a3

Output m is multiplied by the twiddle ``W^-(m x j x 4^s)``, where ``W^-e`` is
``cos(2 pi e / 1024) + j sin(2 pi e / 1024)`` held as two 16-bit integers scaled by
16,384. With the twiddle ``c + jd`` and the butterfly output ``yr + j yi``::

    real = (yr x c - yi x d + 8192) >>> 14
    imag = (yr x d + yi x c + 8192) >>> 14

where ``>>>`` is an arithmetic shift right (a floor). Output 0 is taken as it is. The
products are formed with three multipliers, ``c(yr + yi)``, ``yr(d - c)`` and
``yi(c + d)``, which give the same integers. The butterfly and products are carried at
19 bits. The twiddle integers come from a table of 257 quarter-wave values
``C[i] = round(16384 x cos(2 pi i / 1024))``, i = 0 to 256. For ``e = 256q + r`` with
r < 256:

===  ==============  ==============
q    cos             sin
===  ==============  ==============
0    ``C[r]``        ``C[256-r]``
1    ``-C[256-r]``   ``C[r]``
2    ``-C[r]``       ``-C[256-r]``
3    ``C[256-r]``    ``-C[r]``
===  ==============  ==============

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each stage's outputs are shifted right by the stage's block shift ``sh`` and rounded to
16 bits: ``(v + 2^(sh-1)) >>> sh`` for sh > 0, and v for sh = 0. For a block whose
largest value of ``max(|I|, |Q|)`` is M, let ``b`` be the number of bits of M (0 for 0, 1
for 1, 2 for 2 and 3, and so on). Then::

    sh(stage 0)   = max(0, b(M of the LTF-3 values of the stream) - 12)
    sh(stage s+1) = max(0, b(M of stage s's 16-bit outputs) - 12)

A stage's outputs are at most 4 sqrt(2) M before the shift, so after it they are below
23,171 and always fit in 16 bits, and no saturation is needed. The LTF-3 values are at
most 16,384, so M never reaches 2^15, a shift is at most 3, and only bits 14 to 12 of M
decide it. The block exponent B of a stream is the sum of its five shifts (at most 15).
The shift of stage s+1 is applied on stage s+1's output side, so stage s+1 starts
reading before stage s has written its last point. It starts exactly four cycles after
stage s has started its last butterfly, which gives the decision time to reach the
shifter before stage s+1's first output.

After stage 4, time sample n of the stream equals the stored value times ``2^B``, up to
the rounding above. The model's error against a double-precision DFT is bounded in the
reference model's check (tests/model).

Engine store addressing
~~~~~~~~~~~~~~~~~~~~~~~

Point n (base-4 digits d4 to d0) lies in bank ``(d4 + d3 + d2 + d1 + d0) mod 4`` at
point address n[9:2], that is word n[9:3] and half n[2] (I in the lower 16 bits of the
half). The four points of a butterfly differ in one digit, so they lie in four banks at
every stage. Stage 0 reads its inputs from the LTF store, whose four banks hold tones n,
n + 256, n + 512 and n + 768 at one address. With two engines one LTF read feeds both,
engine 0 taking stream 0 (pass 0) or 2 (pass 1) and engine 1 stream 1 or 3; with one
engine, pass p transforms stream p. Stage 4 leaves time sample n at the point index whose
base-4 digits are those of n reversed.

Window, peak chain and common exponent
--------------------------------------

Tap window
~~~~~~~~~~

The window is the 64 time samples ``n = (2 x WIN_START + k) mod 1024``, k = 0 to 63.
The reset value of ``WIN_START`` is 508, which puts eight samples before sample 0.

Peak
~~~~

Each engine's tap extractor tracks, during stage 4, the largest window tap as a 16-bit
normalized float. For a tap with ``m = max(|I|, |Q|)`` (at most 32,767) and block
exponent B, the float is 0 when m is 0, and otherwise ``{e, f}`` with the 5-bit exponent
``e = L + B + 1``, where L is the position of m's leading one (0 to 14), and the 11-bit
fraction ``f`` made of the 11 bits below the leading one, padded with zeros. A plain
unsigned compare of two floats orders the amplitudes.

Peak chain
~~~~~~~~~~

The peak chain is a ring u_chain0, u_chain2, u_chain3, u_chain1, back to u_chain0, with
one lane per engine. A lane's word is ``{tag[1:0], mask[3:0], peak[15:0]}`` in bits
[21:0] of the lane. Each node has one register per lane, which drives ``peak_out_data``.
A partition counts its passes, and a pass's tag is that count modulo 4. While a node has
a pass open and its peak ready, each cycle it:

* merges a word of its own tag by taking the larger peak and ORing its mask bit in;
* replaces a word of another tag by its own tag, its own mask bit and its own peak.

Otherwise the word goes through unchanged. When the word it writes has mask 1111, the
node takes the peak's exponent as the pass's common exponent E and closes the pass at
the next edge, so it merges or replaces once more in that cycle. A node opens its next pass only after closing this one, so no two partitions are ever more
than one pass apart, and two tag bits suffice. After the last contribution at cycle T,
every node has the result by T + 5, within the 7 cycles allowed. The registers reset to
tag 3 and mask 0, and the first pass has tag 0. Chain c's mask bit is bit c.

Scaling to the common exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The common scale of a stream is ``Cs = max(E - 15, 0)``. Each window tap with block
exponent B is shifted by ``d = B - Cs``: left by d when d >= 0, and otherwise right by
``r = -d`` with rounding, ``(x + 2^(r-1)) >>> r``. The result is the tap in units of
``2^Cs`` and always fits in 16 bits, because the window's largest tap over all chains
has its leading one at bit 14 or below. The report carries Cs for each stream.

Pass sequence
~~~~~~~~~~~~~

A partition runs its passes in order for every accepted NDP, also when its chain is
missing or disabled, so that the tags of all partitions stay in step. A pass of a
missing chain transforms nothing: it contributes a zero peak, waits for the common
exponent and writes zero taps. A pass ends when its last tap write has been accepted.
After the NDP's last pass the partition pulses ``stat_done``.

CSI store
---------

The CSI store holds four slots of 4 streams x 4 chains x 64 taps. A tap is 32 bits,
``{Q, I}``, and a 64-bit word holds taps 2w (bits [31:0]) and 2w + 1. Chain c writes slot
z into bank ``2c + z[0]`` at address ``{z[1], stream[1:0], w[4:0]}``. Each chain thus has
its own two banks, and the packer, which reads the slot before the one being written,
uses the other bank of each pair. When a tap write and a packer read meet on one bank in
one cycle, the write goes first and the read waits a cycle, so tap writes never wait on
the packer.

Reports
-------

Reports leave on the 128-bit AXI4-Stream ``rpt_``, one per accepted NDP and one for each
retired window, in the order in which the NDPs and windows end. A measured report is a
header beat followed by 64 tap beats for each of the descriptor's responders (streams 0
to R-1); a header-only report is one beat. ``rpt_tlast`` marks the last beat.

The stream leaves from an output register with a skid register behind it. A beat goes to
the output register when that is empty or its beat moves in the same cycle, and to the
skid register otherwise; the packer offers its next beat only while the skid register is
empty. Beats move one a cycle while ``rpt_tready`` is 1, and ``rpt_tready`` reaches only
these two registers, not the packer's state (the path from it to the packer's job queue
was 7.4 ps short at SS after the top's repair, at commit ``5c79196``). Each beat carries
its report's slot and a release flag through both registers, because the packer can
start the next report while a last beat waits. The last beat of a measured report frees
that report's slot as it moves, and a header-only report frees none.

Header beat:

============  =================================================================
Bits          Field
============  =================================================================
[5:0]         schedule entry of the descriptor
[7:6]         status: 0 measured, 1 no NDP in the window, 2 NDP refused
[9:8]         responders minus 1
[11:10]       0
[15:12]       missing chains, bit c for chain c; 0 in a header-only report
[35:16]       common scale Cs of streams 0 to 3, 5 bits each, stream 0 lowest, for
              all four streams; 0 in a header-only report
[47:36]       0
[63:48]       report sequence number, counting every report from reset; the first
              report after a reset has 0
[127:64]      the descriptor as issued on ``desc_data``
============  =================================================================

Tap beat k of stream s holds tap k of chains 0 to 3, chain 0 in bits [31:0], each as
``{Q, I}``. The slot is freed when the MAC accepts the last beat.

Latency and period figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ndp_latency_cycles`` is the worst number of cycles from an NDP's last tone at the
``tone_`` ports to the cycle in which its report header's ``rpt_tvalid`` rises, with
``rpt_tready`` held high. ``ndp_period_cycles`` is the mean number of cycles between the
first tones of consecutive NDPs over a run.

Register ring
-------------

The ring is an 8-bit path at 250 MHz through the stations of the SoC. It carries one
frame at a time. An idle byte is 0x00. A frame is five bytes:

====  ===================================================================
Byte  Content
====  ===================================================================
0     ``{1, write, 2'b00, station[3:0]}``
1     address [15:8]
2     address [7:0]
3     write data, or 0 for a read
4     status from the station: bit 0 done, bit 1 error; 0 when sent
====  ===================================================================

Bytes that are not part of a frame for this station (station 3) are forwarded with one
cycle of delay. A frame for this station is taken off the ring, which carries idle bytes
in its place, and the access is made. The station then sends the frame back with byte 3
holding the read data (or the write data) and byte 4 the status. Bytes that arrive while
the station holds a frame are dropped. The ring reset is synchronized and stretched
like the core's, so the station leaves reset 18 ``ring_clk`` cycles after
``ring_rst_n`` rises. It then takes a frame only after it has seen five idle bytes in
a row, so that it never starts inside a frame. A frame for this station that comes
before then is not taken, and may be forwarded or dropped.

Registers in the ``clk`` domain are reached through a four-phase level handshake. The
ring side raises its request with the address and data held; the core side makes the
access and raises its acknowledge with the read data and status; the ring side drops its
request and the core side its acknowledge. After its own reset, each side ignores the
other's request or acknowledge until it has seen it low. An access to a core register
while the core is in reset completes at once with the error bit set and changes nothing.
The register map is in the interface specification.

The four event counters are 16 bits wide and are read one byte at a time. From the ECO
level ``kithara_sme_eco1`` (release 1.2) on, the read of either byte captures the
counter's other byte at the same edge, and the next read of that other byte returns the
capture once, so a pair of reads in either order returns the value at the first read. A
read with no capture waiting returns the live byte, so a byte polled alone follows the
counter. The frozen top (release 1.1) returns the live byte at every read, and a pair
read there across a carry of the low byte can be torn. The interface specification gives
the rule in its section Counter reads.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` enters on the west edge at the spine's center and drives a scripted H-tree on M6
and M7 to one tap per partition, the middle of its spine-side edge, so that the four taps
are symmetric about the die's center. The top's own registers hang on a separate branch
from the H-tree's center, balanced to the partitions' internal latency. ``ring_clk`` and
the ring ports enter on the north edge, and the ring domain is only in the top.

Resets
~~~~~~

Each raw reset goes through a synchronizer in the top, and the design uses synchronous
resets only. The core reset is stretched to at least 16 cycles and reaches the
partitions through a register. The ``clk`` domain leaves reset 18 cycles after the first
edge that samples ``rst_n`` high, as the ring station does after ``ring_rst_n``. Every clock gate in front of registers is enabled while
its domain's reset is asserted, so that gated registers see the reset. The SRAM clock
gates open only with an access, since the macros have no reset.

A core reset (``rst_n`` alone) resets everything in the ``clk`` domain: the partitions
restart their twiddle fill, the schedule's enable bits, pending entries, window, slots,
report queue, counters and the sign table return to their reset values, and tones are
ignored until a tone (LTF 0, tone 0) starts the next NDP. From release 1.2 on it also
drops the counters' waiting byte captures, so a counter pair read across a core reset
mixes the byte read before it with the other byte's value after it. In the middle of an
NDP the NDP is lost, and its remaining tones start nothing. In the middle of a report
``rpt_tvalid`` falls within four cycles of ``rst_n`` falling (the synchronizer's
latency) and the report ends without ``rpt_tlast``, so the MAC must discard a report
that is cut short by a reset. The ring side is not affected, and ring accesses to core
registers complete with an error while the core is in reset.

A ring reset (``ring_rst_n`` alone) resets the ring station. A frame in the middle of
reception or transmission is lost, and the ring master must time out and send it again.
If a core access was in progress, the core side finishes it (a write takes effect) and
drops its acknowledge when it sees the request low. The ``clk`` domain is otherwise not
affected.

No port accepts a transfer while the logic behind it is in reset: tones are ignored,
``desc_valid`` and ``rpt_tvalid`` are low, and the ring station forwards nothing. An NDP
that starts while a partition is filling its twiddle table is skipped. The partitions raise
``stat_ready`` 791 ``clk`` cycles after the first edge that samples ``rst_n`` high, and
the top registers it before its acceptance reads it, so an NDP whose first tone is
sampled 792 cycles after that edge can be accepted, and one sampled a cycle earlier is
skipped.

Test
~~~~

Every flip-flop is a scan flip-flop (``SDFHx*``). It has only a QN output, so a chain of
odd length inverts and one of even length does not. Clock gates
are ``ICGx*`` cells behind ``ksme_clock_gate`` with the test enable tied to ``scan_en``.
In ``func`` ``scan_en`` is 0; in ``shift`` it is 1 and both clocks run at 5 ns. Chains
never mix ``clk`` and ``ring_clk``, never end on a synchronizer's first stage and hold
about 1,000 flip-flops at most. A partition has 16 chains and the top 14 of its own, 13
on ``clk`` and one on ``ring_clk``, so the top's scan ports are 78 bits wide: bits
[16c+15:16c] serve partition c, bits [76:64] the top's own chains on ``clk`` and bit 77
its chain on ``ring_clk``. The top's 12,337 scan flip-flops on ``clk`` (the final layout
of top-route-9) make chains of 948 or 949; with 12 they were 1,028 or 1,029 long, and
with 11 chains, before the report port's skid register, 1,110.

Assertions
~~~~~~~~~~

The RTL's assertions judge only once their block has seen its reset. Each module that
holds assertions (``kithara_sme``, ``ksme_chain_ctrl``, ``ksme_fft_engine`` and
``ksme_tap_extract``) has a flag ``checks_armed`` that starts at 0 and is set while
``rst_n`` is low. Only the assertions read it, so synthesis drops it together with them,
and it has no flip-flop in either netlist. It stays in the RTL without a guard such as
``ifndef SYNTHESIS``, because the sign-off's design check allows no macro that names a
tool in the RTL, and neither the synthesis script nor the bench defines one.

Floorplan
---------

The die is near square, 372.924 x 377.19 um (see the section on the RTL freeze). The four
partitions sit in a 2x2 grid, the upper pair mirrored about the x axis (MX), so that
every partition's pins and clock tap lie on the edge that faces the spine. Chains 0 and 1 are the left pair (SW and NW),
chains 2 and 3 the right pair (SE and NE).

=============  ======================================================================
Region         Contents
=============  ======================================================================
partition      LTF and twiddle macros in a block at the middle of the far edge, each
               engine's four banks in a column on its outer side edge with pins facing
               inward, the datapaths beside their banks, the tap extractor and peak
               node at the spine-side edge
spine west     clock root, tone and bus entry registers, reset synchronizers, tone
               entry for chains 0 and 1
spine center   CSI store as four facing pairs of banks (one MY, one R0, pins toward a
               shared channel that holds the pair's multiplexers), crossbar, bus
               center registers, H-tree center, ring station
spine east     schedule, packer, bus exit registers, descriptor and report ports
=============  ======================================================================

The vertical channels between left and right partitions are 10 um wide placement
blockages used for routing only, because rows that short get no taps. Partitions route
on M1 to M6 and bring power out on M6 straps. The top routes signals on M1 to M7, with
horizontal top wiring only in the spine and M7 used vertically over the partitions. M8
and M9 hold the top's power mesh, fed from a bump array modeled as power sources on M9.

Power
-----

Sign-off takes power at the typical corner, at the clock's period, with the activity of
the bench's workload run (three NDPs in 60,604 cycles), and counts each partition at the
top with the partition run's own figure. The kit's SRAM views are typical only, so every
figure that holds SRAM power is an estimate. Release 1.2 measured 110.11 mW for the
partition and 510.84 mW for the top, and its breakdown (power-1) shows where it goes. From
release 1.3 on, the top must take 459.8 mW or less, at ``kithara_sme`` and at
``kithara_sme_eco1``, with the function, the outline, the pins and every other target of
release 1.2 unchanged.

Each line of the breakdown that could call for a change is given below with the decision
taken for release 1.3. All figures are those of power-1 over the whole design (four
partitions and the top).

==========================================  ==========  =========================================
Line of the breakdown                       mW          Release 1.3
==========================================  ==========  =========================================
SRAM clock pins, charged on every edge      334.4       clock gate on every SRAM clock (P1)
of which in cycles with no access           298.3       moved by P1
SRAM fixed estimates                        96.0        none: they follow no activity
registers clocked while their data holds    19.7        none (P2)
clock trees and clock gates                 17.4        none: the H-tree stands
registers clocked while their unit idles    12.0        none (P2), overlaps the 19.7
hold buffers                                1.1         none
leakage, all cells                          8.2         none
==========================================  ==========  =========================================

P1, SRAM clock gates
~~~~~~~~~~~~~~~~~~~~

Every SRAM wrapper clocks its macro through ``ksme_clock_gate``. A single-port SRAM
(``ksme_sram_256x128``, ``ksme_sram_256x64``) has one gate, opened by ``ce``. The register
file (``ksme_regfile_128x64``) has one gate for each port, ``u_read_gate`` opened by
``ren`` for ``rclk`` and ``u_write_gate`` opened by ``wen`` for ``wclk``. The test enable
of every gate is ``scan_en``, so in ``shift`` every macro is clocked as before. The LTF
accumulator, the twiddle table and the CSI store take ``scan_en`` for this.

A macro acts on a rising edge only when its enable is high and otherwise holds its
contents and its read data, so the gate removes only edges on which the macro would do
nothing. The gate's latch is open while the clock is low, so it holds the enable as the
macro would have sampled it at the edge, and every edge on which the macro would act
reaches it. Read data stays on the macro's outputs until the next access, as it did with
the free clock, so a register that takes it later (the engine's ``bank_data`` behind its
own gated clock, the LTF store's ``rd_data``) sees the same word. The macros have no
reset, and their enables come from registers that are reset. An access issued in the
cycle before a reset still takes effect on the first reset edge, as it did with the free
clock, and no macro is clocked after that until the reset ends.

In the layout the gate of a partition macro is a sink of the register tree, and its
output drives the macro's clock pin, where release 1.2 had a buffer of its own beside each
macro. The top's CSI bank gates hang on the branch of the top's clock gates. Each enable
path now ends at the gate's enable pin, and the macros' clocks come a gate's delay after
the leaf. Hold at the macros' inputs is repaired as before.

With the macros behind their gates, the partition's latest clock path in its timing view
is a register's, no longer an SRAM clock pin's. The top's clock balance takes the
partition's mean register latency as the view's latest path less 7.6 ps (34 ps while an
SRAM pin was the latest), and the top's own registers come out 8.8 ps ahead of the
partitions' registers on average at SS in flat timing, with 25.3 ps of skew over all
registers (top-route-12).

The breakdown gives 67.3 mW per partition and 28.9 mW at the top that P1 can move,
before the gates' own power, which brings the partition to about 43 mW and the top to
about 213 mW (estimates).

P2, register clock gates, not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of the tap extractor (6.4 mW over the four partitions) and the LTF
accumulator (3.1 mW) are clocked in cycles in which their unit has no work. Gating them
would move at most 12 mW, would add gated branches to the partition's tree and new
boundaries for hold at the peak chain and the tap port, and is not needed to meet the
target once P1 is in. It is left for a later release.

RTL freeze
----------

The RTL is frozen from commit ``824382e`` on: the first full pass took both levels to
GDS and through a whole sign-off run each, and its reports called for the last changes
(the skid register at the report port, the checks that wait for their block's reset, and
the top's own scan chains, whose ports took 78 bits when the project's scan check found
chains of 1,029 flip-flops with 77). A later change to the RTL needs a reason from
a report, a review or a failing test, named in its commit.

Release 1.3 changed the RTL once, for the SRAM clock gates of plan P1 (see Power), which
the power breakdown of release 1.2 (power-1) and the design review (G1 to G13) called
for. The RTL is frozen again from commit ``739c9fb`` on. The function, the ports and the
partition's outline, pins and budgets are those of release 1.2, and the bench of release
1.2 passes unchanged.

The freeze moved from ``2905bc1`` because the partition held dead logic. Synthesis of
``ksme_chain`` at ``2905bc1`` removed 298 register bits that nothing reads: the top bits
of the complex products' slices and sums, the low 12 bits of the magnitudes behind the
block shift, which reads bits 15 to 12 alone, and five bits of each lane's normalized
peak. The block shift's branch for a magnitude of 2^15 or more could never be taken, so
it was removed too, and the shift became two bits wide, which took 92 more bits that
were then constant or unread. The ports and their cycle behaviour are unchanged, and the
top had no such bits.

The partition's final layout of that pass (chain-final-3) holds 16,537 um2 of standard
cells, taps and macros (7,201 um2 of cells and taps, 9,270 um2 of macros, 47,179 cells
before fill). At 63% utilization that asks for a core of 26,249 um2, which at the
aspect ratio of the first pass (1.224) is 179.28 x 146.34 um (3,320 sites by 542 rows).
This outline is fixed from the freeze on, and the floorplan scripts take it as it
stands rather than from each synthesis.

============================  ====================  ===========
Outline                       Size (um)             Area (um2)
============================  ====================  ===========
Partition core                179.28 x 146.34       26,236
Partition die (1.08 margin)   181.44 x 148.50       26,944
Top die                       372.924 x 377.19      140,662
============================  ====================  ===========

The top's die holds two partitions and the 10.044 um channel across, and two partitions
and the 80.19 um spine from south to north. An earlier figure of 368.60 x 372.87 um for
the die left out the partitions' core margin.

Known risks
-----------

* M6 and M7 in the spine are shared by the bus, the H-tree trunk and the crossbar. The
  bus uses M6, and the crossbar stays on M4 and M5 near the banks.
* Hold at FF on the peak-chain hops and on partition-to-top paths, from the separate
  derates past the H-tree's common point. The receiving side carries the margin.
* Pin density at the spine's west and east ends, about 670 and 720 signal pins in 80 um,
  which needs pins on both M4 and M6.
* Bench run time at full size. An NDP is at least 16,384 cycles of tones, so each bench
  run carries only a few NDPs.
* Latency of an NDP in which no chain finishes and a chain stops after the last tone of
  LTF 0, 1 or 2. Its report waits for that chain's 12,288-cycle gap time-out and misses
  the deadline (see Tone rate and NDP length).
