Verification
============

The bench checks the design only at the top's ports, so that the same runs serve the
RTL, the mutated netlists of sign-off and the gate-level netlists. This guide tells you
which of the mutants that sign-off draws still pass every run, and why each one does.

.. contents::
   :local:

Mutant survivors
----------------

The mutant check of sign-off changes one netlist level at a time and runs all bench runs
on each mutant, and a mutant survives when every run passes. Mutants are numbered as in
each level's mutant report. The partition's mutants sit in ``u_chain0`` and are judged
at the top's ports, since the top is what the bench drives. The lists below are those of
the release runs of release 1.4 (runs/release-1-4.rst): the partition left seven
survivors (11 and 22 of the draw over all logic, 94, 98, 99, 102 and 103 of the control
draw), and set aside mutant 13, a RAM's chip enable held at 1, by the sign-off command's
rule for a RAM's idle pins; the top left three (8 and 26 of the draw over all logic, 94
of the control draw), and its mutant 98 is now caught. The ECO level's run, on the
patched copy of the RTL, drew the top's mutants and left the same three. Before release 1.3's SRAM clock gates the
partition's draw had two more survivors: mutant 10 held engine 0's clock gate open, and
13 was the same chip enable, not then set aside. Mutant 10 is now another change, which
the bench catches.

Mutants the bench now catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========================================  ===============================================
Mutant     Change                                      Run and check that fails
=========  ==========================================  ===============================================
top 98     ``pending_changed_1`` of the schedule       ``config``. Entry 1 falls due a few cycles
           held at 0                                   before entry 59's window runs out, and it must
                                                       be offered before entry 3, which waited
                                                       through that window.
top 105    the packer never loads ``out_slot``         ``backpressure``. NDP 7 must be accepted while
                                                       NDP 6's report waits, which needs two of the
                                                       slots freed by the first four reports.
=========  ==========================================  ===============================================

Mutants the ports cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant below leaves the top's ports unchanged for every stimulus that the
specification allows. The reasons come from reading the RTL around each mutated line.
No formal proof was run for any of them.

=============  ================================================  ====================================================
Mutant         Change                                            Why the ports do not change
=============  ================================================  ====================================================
partition 99   engine 1's gate enable ``busy || !rst_n`` held    The engine clocks while idle as well. Its pipeline
               at 1                                              then carries only invalid entries and its other
                                                                 registers reload the values they hold, so the gate
                                                                 saves power only.
partition 102  the LTF banks' tone read ignores ``tone1_valid``  Each read that the accumulator or stage 0 uses is
                                                                 enabled by the design in the cycle before, so an
                                                                 extra read while no tone is valid only replaces
                                                                 data that nobody takes.
top 26         an engine bank's read enable held at 1            The same as partition 102. Stages 1 to 4 and the
                                                                 tap read-out take each word one cycle after a read
                                                                 that the design enables.
partition 11   stage 0 shift of stream 1 is 2 where it           The tone ports carry 12 bits a chain, so a tone
               should be 3                                       with its sign is at most 2,048 in size and a sum
                                                                 over four LTFs at most 8,192. Bit 14 of the
                                                                 magnitude is never set and the shift of 3 is never
                                                                 chosen.
partition 22   a lane writes its peak although its window is     The written peak is exponent ``block_exp + 1`` with
               all zero                                          a zero mantissa. The stage 0 shift is at most 2 and
                                                                 the other four at most 3, so that exponent is at
                                                                 most 15, and the common scale only counts exponents
                                                                 above 15. Cs and the taps stay the same.
top 94         the same as partition 22, in ``u_chain2``         The same as partition 22.
partition 94   ``job_take`` of the chain control is ``state ==   The slot, missing flag and window start are loaded
               IDLE``                                            in every idle cycle, but they are read only outside
                                                                 IDLE, and the last load before IDLE ends is the
                                                                 design's own.
partition 98   ``tap_addr`` loads on ``tap_valid`` instead of    The top drives ``tap_ready`` from the partition's
               ``!tap_valid``                                    reset. Out of reset the two conditions agree. In
                                                                 reset the address may differ, but ``tap_valid``
                                                                 then rises only with a load that both make, so the
                                                                 store never takes the address that differs.
partition 103  ``job_slot`` follows the receive slot in every    It differs only if an NDP starts while a received
               cycle                                             one waits for its passes. A waiting NDP that is not
                                                                 missing holds its LTF store, and the top accepts
                                                                 nothing then. A missing one releases its store 1,718
                                                                 cycles after its end, which comes at least 1,728
                                                                 cycles after the previous NDP's last tone, while
                                                                 the passes of that NDP end about 2,830 cycles after
                                                                 it, so the waiting NDP is taken first.
top 8          engine 1 of ``u_chain1`` stores its stage 0       The shift is then stored at every butterfly index 0
               shift whenever ``pipe_index[3]`` is 0             of the pass. The stream only changes at a pass
                                                                 start and ``first_shift`` only in an NDP's LTF 3,
                                                                 which never overlaps the previous NDP's passes. The
                                                                 stores from stage 0's first butterfly on write the
                                                                 design's value, and the earlier ones are
                                                                 overwritten before they are read.
=============  ================================================  ====================================================

The figures for partition 103 are those of the Kithara-SME specification, sections
Deadline budget and Shortest NDP gap.

Simulation agrees for the runs the bench has. A copy of the bench that writes every
output port (``desc_``, ``rpt_``, ``rxbus_out`` and ``ring_out``) to a file in each cycle
it changes ran all twelve runs on each mutant and on the unmutated netlist, on the
netlists from before release 1.3's SRAM clock gates. For the nine partition survivors of
that draw (the seven above and the old 10 and 13) and top mutants 8, 26 and 94 every
trace equalled the unmutated one. The same comparison tells top mutant 98 apart in ten
of the twelve runs, although only ``config`` fails on it. These runs show no difference
for this stimulus and prove nothing beyond it. The comparison was not run again on the
repaired design.

A check on a clock gate's enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An assertion that each engine's gate is open exactly while the chain control is busy
would catch partition mutant 99 and the old mutant 10. The bench cannot hold it, because
neither side of the check has a name that every level shares. In the partition's mutated
netlist of the old draw the gate's enable is the unnamed net ``_1198_`` and the busy
register has no net of its own.
In the synthesized netlist the busy register is a flip-flop with an inverted output, and
in the final netlist a scan flip-flop, each under a name built from the register's. A
reference below the top's ports would need a different form at each level, and no port
shows the gate, since the engine's results are the same with the gate held open.
