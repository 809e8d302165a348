Kithara-SME interface specification
===================================

This document gives every port of ``kithara_sme`` and ``ksme_chain`` and every register
that the ring reaches. The behaviour behind them is in the Kithara-SME
specification. All ports of the ``clk`` domain are sampled and driven on the
rising edge of ``clk``; the ring ports on the rising edge of ``ring_clk``.

Top-level ports
---------------

=====================  =====  ======  =========  ===============================================
Port                   Dir    Width   Edge       Description
=====================  =====  ======  =========  ===============================================
``clk``                in     1       west       core clock, 1.35 GHz
``rst_n``              in     1       west       core reset, active low, asynchronous
``tone_valid``         in     4       west       a tone for chain c on bit c, at most one every
                                                 four cycles per chain
``tone_i``             in     48      west       12-bit signed I, chain c in [12c+11:12c]
``tone_q``             in     48      west       12-bit signed Q, chain c in [12c+11:12c]
``tone_index``         in     40      west       tone index 0 to 1,023, chain c in [10c+9:10c]
``tone_ltf``           in     8       west       LTF index 0 to 3, chain c in [2c+1:2c]
``rxbus_in``           in     520     west       receive bus from the receiver
``rxbus_out``          out    520     east       ``rxbus_in`` three cycles later
``desc_valid``         out    1       east       a descriptor is offered
``desc_ready``         in     1       east       the MAC accepts the descriptor
``desc_data``          out    64      east       the descriptor, held while ``desc_valid`` is 1
``rpt_tvalid``         out    1       east       report beat valid
``rpt_tready``         in     1       east       the MAC accepts the beat
``rpt_tdata``          out    128     east       report beat
``rpt_tlast``          out    1       east       last beat of a report
``ring_clk``           in     1       north      ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1       north      ring reset, active low, asynchronous
``ring_in``            in     8       north      ring bytes from the previous station
``ring_out``           out    8       north      ring bytes to the next station
``scan_en``            in     1       south      scan shift enable; 0 in functional mode
``scan_in``            in     78      south      scan chain inputs
``scan_out``           out    78      south      scan chain outputs
=====================  =====  ======  =========  ===============================================

Tone port
~~~~~~~~~

A tone is taken on chain c in each cycle in which ``tone_valid[c]`` is 1. The other
slices of chain c are read only then. Tones of a chain must come at least four cycles
apart; the design does not check this. There is no back-pressure. The top's input delay
budget is 300 ps.

Tones of a chain must also come soon enough. Within an LTF each tone must follow the
chain's previous tone by less than 256 cycles, and the chain's first tone must follow the
NDP's first tone (LTF 0, tone 0) on any chain by less than 256 cycles. The first tone of
LTF 1, 2 or 3 must follow the previous LTF's last tone by less than 12,288 cycles. A tone
that comes later finds its chain declared missing. An FFT that sends each 2x HE-LTF
symbol's tones after it has received the symbol, at the pace of the air, meets both
limits (specification, section Tone rate and NDP length).

Receive bus
~~~~~~~~~~~

``rxbus_out`` in cycle t equals ``rxbus_in`` in cycle t - 3. The bus has no valid bit,
no reset and no other logic. The budgets are 333 ps in and out.

Descriptor port
~~~~~~~~~~~~~~~

A valid/ready port: once ``desc_valid`` is 1, it and ``desc_data`` hold until the cycle
in which ``desc_ready`` is 1, which transfers the descriptor and opens its window. The
descriptor is:

============  ====================================================
Bits          Field
============  ====================================================
[5:0]         schedule entry index
[7:6]         0
[9:8]         responders minus 1 (``ENTRY.resp``)
[15:10]       0
[31:16]       window length in units of 16 cycles (``ENTRY.window``)
[63:32]       ``ENTRY.payload``, opaque to the engine
============  ====================================================

``desc_valid`` is 0 while the core is in reset. The budgets are 370 ps in and out.

Report port
~~~~~~~~~~~

An AXI4-Stream master with ``tvalid``, ``tready``, ``tdata`` and ``tlast``. A beat moves
in a cycle in which ``rpt_tvalid`` and ``rpt_tready`` are both 1. Once ``rpt_tvalid`` is
1, it and the other outputs hold until the beat moves, except at a core reset, which
drops ``rpt_tvalid`` within four cycles and ends the report without ``rpt_tlast``. The report
format is in the specification. The budgets are 370 ps in and out.

Ring port
~~~~~~~~~

``ring_in`` is sampled and ``ring_out`` driven by ``ring_clk``. ``ring_out`` is 0x00
while the ring is in reset. The frame format is in the specification. The budgets are
2 ns in and out of ``ring_clk``.

Scan ports
~~~~~~~~~~

``scan_in[16c+15:16c]`` and ``scan_out[16c+15:16c]`` are the 16 chains of partition c.
``scan_in[77:64]`` and ``scan_out[77:64]`` are the top's own chains; chain 77 is clocked
by ``ring_clk`` and the others by ``clk``. The scan flip-flops have only a QN output, so a
chain of odd length inverts and one of even length does not. In functional mode the chains are not used and ``scan_out`` is
don't-care.

Partition ports (``ksme_chain``)
--------------------------------

Every output is driven straight from a register, and every input reaches a register
through a few gates at most. ``ENGINES`` is 2 in this design, so each peak lane port is
44 bits wide.

=====================  =====  ======  =========================================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================================
``clk``                in     1       partition clock, from the H-tree tap
``rst_n``              in     1       synchronous reset, active low, registered in the top
``tone_valid``         in     1       a tone for this chain
``tone_i``             in     13      signed I after the HE-LTF sign
``tone_q``             in     13      signed Q after the HE-LTF sign
``tone_index``         in     10      tone index
``tone_ltf``           in     2       LTF index
``cfg_win_start``      in     9       window start in tap pairs, the top's shadow copy
``cfg_chain``          in     2       the partition's chain number, tied off in the top
``ndp_start``          in     1       pulse: an accepted NDP starts; tones follow
``ndp_slot``           in     2       the NDP's CSI slot, valid with ``ndp_start``
``ndp_abort``          in     1       pulse: this chain is missing for the current NDP
``tap_valid``          out    1       a tap word is offered
``tap_ready``          in     1       the top takes the tap word
``tap_addr``           out    9       ``{slot[1:0], stream[1:0], word[4:0]}``
``tap_data``           out    64      taps 2w (bits [31:0]) and 2w + 1, each ``{Q, I}``
``peak_in_data``       in     44      lane e in [22e+21:22e], from the previous node
``peak_out_data``      out    44      lane e in [22e+21:22e], to the next node
``stat_ready``         out    1       out of reset and the twiddle table is filled
``stat_ltf_busy``      out    1       the LTF store holds an NDP not yet read by stage 0
``stat_done``          out    1       pulse: every tap of the current NDP has been accepted
``stat_cscale``        out    20      common scale of streams 0 to 3, 5 bits each,
                                      valid from ``stat_done`` to the next NDP's done
``scan_en``            in     1       scan shift enable
``scan_in``            in     16      scan chain inputs
``scan_out``           out    16      scan chain outputs
=====================  =====  ======  =========================================================

Rules of the partition interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ndp_start`` comes at least one cycle before the NDP's first tone on ``tone_valid``.
  The top raises it only while ``stat_ready`` is 1 and ``stat_ltf_busy`` is 0.
* For a chain that is disabled when the NDP is accepted, ``ndp_abort`` follows
  ``ndp_start`` in the next cycle and no tone is sent.
* Tones follow exactly in order, (LTF 0, tone 0) to (LTF 3, tone 1,023), unless
  ``ndp_abort`` comes first. After ``ndp_abort`` no further tone of the NDP is sent.
  ``ndp_abort`` never follows the last tone.
* ``stat_ltf_busy`` rises in the cycle after ``ndp_start``. A last tone or ``ndp_abort``
  in cycle t sets it to 0 from cycle t + 1,718. ``stat_done`` pulses once for every
  ``ndp_start``.
* A partition that received every tone releases later when its first pass is held up by
  H cycles with H above 70, and ``stat_ltf_busy`` then falls at t + 1,648 + H. H counts
  the cycles of the first pass in which ``tap_valid`` is 1 and ``tap_ready`` is 0, plus
  the largest of 0, d + h - 3 for every other partition that received every tone, and
  d + h - 1,310 for every aborted one. Here d is the number of cycles from this
  partition's last tone to the other partition's last tone or abort, and h is the number
  of peak chain hops from that partition to this one (1 to 3, in the order ``u_chain0``,
  ``u_chain2``, ``u_chain3``, ``u_chain1``). Partitions whose last tones lie within 70
  cycles of each other therefore all release at the fixed count, and without
  ``tap_ready`` stalls a later release never comes after that of the partition that
  ended last. An aborted partition always releases at the fixed count.
* ``tap_valid`` and the tap fields hold until ``tap_ready``. The top holds ``tap_ready``
  at 0 while it is in reset.

Registers
---------

Addresses are 16-bit byte addresses, and registers are 8 bits. A multi-byte field is
little-endian. Reserved bits read 0 and ignore writes. An access to an address that is
not listed completes with the error bit set: a read returns 0, a write changes nothing.
A write to a read-only register completes without error and changes nothing.
The registers of the ``clk`` domain return to their reset values at a core reset, and
an access to them while the core is in reset completes with the error bit set.

=================  ======  =====  ===========  =============================================
Address            Domain  Type   Reset        Register
=================  ======  =====  ===========  =============================================
0x0000             ring    RO     0x5E         ``ID``
0x0001             ring    RO     -            ``RING_STATUS``: [0] core in reset
0x0010             clk     RW     0x00         ``CTRL``: [0] run (schedule timer counts)
0x0011             clk     RW     0x0F         ``CHAIN_EN``: [3:0] chain c enabled
0x0012 to 0x0013   clk     RW     508          ``WIN_START``: [8:0] window start in tap pairs
0x0014             clk     RW     0x00         ``SIGN_UPDATE``: [0] sign table open for writes
0x0015             clk     RO     -            ``STATUS``: [0] all partitions ready,
                                               [1] an NDP, accepted or skipped, is
                                               receiving, [2] a window is open,
                                               [3] a descriptor waits on ``desc_``,
                                               [7:4] bit 4 + z: CSI slot z in use
0x0018 to 0x001A   clk     RW     0x3FFFF      ``FRAME``: [17:0] frame length in units of 64
                                               cycles, less 1
0x0020 to 0x0021   clk     RO     0            ``SKIP_COUNT``: NDPs skipped, wraps,
                                               paired byte reads (release 1.2)
0x0022 to 0x0023   clk     RO     0            ``NO_NDP_COUNT``: windows that ran out, wraps,
                                               paired byte reads (release 1.2)
0x0024 to 0x0025   clk     RO     0            ``MISSING_COUNT``: chains declared missing
                                               in accepted and skipped NDPs (disabled
                                               chains not counted), wraps,
                                               paired byte reads (release 1.2)
0x0026 to 0x0027   clk     RO     0            ``REPORT_COUNT``: reports completed, wraps,
                                               paired byte reads (release 1.2)
0x0400 to 0x04FF   clk     RW     0x55         ``SIGN[b]``: tone 4b + k in bits [2k+1:2k]
0x1000 + 16i + 0   clk     RW     [0] 0,       ``ENTRY[i].ctrl``: [0] enable,
                                  [5:4] none   [5:4] ``resp`` (responders minus 1)
0x1000 + 16i + 1   clk     RW     -            ``ENTRY[i].time`` [17:0], bytes 1 to 3
  to + 3
0x1000 + 16i + 4   clk     RW     -            ``ENTRY[i].window`` [15:0], bytes 4 and 5
  to + 5
0x1000 + 16i + 6   clk     RW     -            ``ENTRY[i].payload`` [31:0], bytes 6 to 9
  to + 9
=================  ======  =====  ===========  =============================================

The entries are i = 0 to 63; bytes 10 to 15 of an entry are not listed. Entry fields
other than the enable bit have no reset value, keep their values over a core reset, and
must be written before the entry is enabled.

``SIGN_UPDATE`` can be written to 1 only while no NDP is receiving (``STATUS[1]`` is 0);
otherwise the write completes with the error bit set and the bit stays 0. A write to
``SIGN[b]`` while ``SIGN_UPDATE`` is 0 completes with the error bit set and changes
nothing.

Counter reads
~~~~~~~~~~~~~

The four counters are 16 bits wide and are read one byte at a time. From the ECO level
``kithara_sme_eco1`` (release 1.2) on, a read of either byte of a counter captures the
counter's other byte at the same ``clk`` edge, and the next read of that other byte
returns the captured byte. A pair of reads of one counter, low byte first or high byte
first, therefore returns the 16-bit value at the first read, even when accesses to other
registers or pairs of reads of other counters come between the two reads. Each counter
has its own capture.

=========================================  ===============================================
Access to one counter byte                 Result
=========================================  ===============================================
read, no capture waits for this byte       the live byte, and the other byte is captured
read, a capture waits for this byte        the captured byte, and the capture is used up
write                                      completes and changes nothing, and no capture
                                           is made or used
any access while the core is in reset      the error bit, and no capture is made or used
=========================================  ===============================================

A capture serves at most one read of the other byte. A byte that is polled alone
returns the live byte at every poll, except that the first poll after a read of the
other byte returns the byte captured by that read.

A core reset drops every waiting capture. A core reset between the two reads of a pair
therefore gives a mix of the byte read before the reset and the other byte's value after
it. Software that sees ``RING_STATUS[0]`` set, or a read completing with the error bit,
between the two reads rereads the pair.

The frozen top (release 1.1) has no capture and returns the live byte at every read. A
pair read there while the counter carries from its low byte into its high byte can be
torn: ``0x00FF`` read low byte first can give ``0x01FF``, and high byte first ``0x0000``.

Where requests meet
-------------------

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
CSI bank: a tap write and a packer read in one  The write goes first; the read waits one cycle.
cycle                                           Tap writes never wait.
CSI bank: two partitions                        Cannot happen: each chain writes its own banks.
LTF store: accumulator and stage 0              Cannot happen: an NDP is accepted only when
                                                every LTF store has been read by the last
                                                pass's stage 0.
Twiddle table: two engines                      One read a cycle serves both, since they run
                                                in lock-step on the same butterfly.
Engine store: a write and a read of one word    Cannot happen: a point is read at least
in one cycle                                    64 - 14 cycles after it is written.
Ring access while the core is in reset          Completes with the error bit set.
Ring access in the first cycle after a reset    Served normally once the station has seen
                                                five idle bytes (ring reset), or at once
                                                (core reset).
Descriptor issue and an NDP start in one cycle  The NDP is tested against the window as it
                                                was before the cycle: a descriptor accepted
                                                in the same cycle opens its window after it.
Window expiry and an NDP start in one cycle     The NDP start wins and claims the window.
Window expiry and an NDP's end in one cycle     The NDP's report is queued ahead of the
                                                window's header-only report and leaves first.
A report's last beat and an NDP start in one    The slot is free for the NDP from the edge at
cycle                                           which the beat moves, so the NDP can take the
                                                slot that the beat frees.
Two due entries                                 The lower index is issued first; the other
                                                stays pending.
(LTF 0, tone 0) on two chains in one cycle      One NDP starts; both tones belong to it.
NDP start and another tone in one cycle         A tone on another chain that is not (LTF 0,
                                                tone 0) is ignored; its chain still expects
                                                (LTF 0, tone 0).
A tone and its chain's time-out in one cycle    The time-out wins; the chain is missing.
Register write and NDP acceptance in one cycle  Acceptance copies the old ``CHAIN_EN`` and
                                                ``WIN_START``.
Counter read and a count in one cycle           The read and the capture both take the value
                                                before the count.
``SIGN_UPDATE`` set and an NDP start in one     The NDP start is seen first, so the write
cycle                                           completes with an error.
==============================================  ==============================================
