eco1-2: the counter-read ECO on release 1.3's top
=================================================

The counter-read ECO (eco1) stays a scripted stage on the routed top. ``eco/rtl.patch``
and ``eco/bench.patch`` apply unchanged to release 1.3's sources, and
``make layout-kithara_sme_eco1`` runs the stage on the database of top-route-12. The
first passes on this top showed that the stage, written on release 1.1's top, leaned on
room that the new top does not leave. This record gives what failed, the fixes (commit
``38b8e75``) and the goals derived on the new top (commit ``5b76807``). Every figure on
an SRAM path is an estimate.

What failed
-----------

==========================================================  ==============================================
Pass                                                        Outcome
==========================================================  ==============================================
release 1.2's stage on the new top                          stopped in the fill step: ``eco1_gate_126 is
                                                            not wholly on freed sites``
with fillers under the new cells taken out                  stopped again: ``rebuffer19230 is not wholly
                                                            on freed sites``
with every moved filler taken out                           placement check failed: two frozen cells
                                                            (``rebuffer3576``, ``hold12289``) overlapped
with frozen cells locked during the repair                  routed; setup -8.4 ps at SS into
                                                            ``u_regs.resp_rdata[0]`` (flow)
with the changed registers a buffer later                   setup +11.8 ps; hold +2.5 ps at FF at
                                                            ``u_regs.resp_rdata[6]/SI``
with their scan inputs open to the hold repair              setup +9.7 ps, hold +5.1 ps (flow)
==========================================================  ==============================================

On this top the placement estimate of the frozen paths that the stage's repair sees is
worse than on release 1.1's top (-275.6 ps before the repair, against -78.4 ps), and the
repair inserted buffers on the touched nets where it added none before. Its buffer
placement shifts neighbours aside, frozen cells and fillers among them, and the frozen
table allows no moved cell. The frozen cells are now locked during the repair, and the
fill step takes out every filler that a new cell moved or covers, so that its sites are
filled again.

The read patch puts a gate in front of each ``resp_rdata`` register. On the new top the
decoder's path into those registers has 103.6 ps of slack in the frozen layout (flow), and
the patch with its loads and wires took 112 ps of it: the path from ``u_regs.dec_addr[4]``
through the frozen decoder missed by 8.4 ps, with the capture clock 43 ps ahead of the
launch. The eight changed registers, which the frozen table already lists as changed, are
now clocked behind a buffer of their leaf driver's size (``clkbuf_eco1_late0``) fed from
their own leaf, which gives back about 20 ps, and their scan inputs are touched so that
the hold repair can buffer them. The repair's margin on the placement estimate is now
80 ps (50 ps before), which took the patch path from -34.8 ps (sizing alone) to +9.7 ps
after routing.

Result
------

=========================================  ======================  ======================
Figure                                     release 1.2 (eco1)      release 1.3 (this top)
=========================================  ======================  ======================
cells added                                216                     247 (226 of the patch,
                                                                   21 from the repair)
fillers taken out, put back, new           4,588, n/a, n/a         3,436, 2,223, 81
nets the change touches                    883 (first pass)        716
nets whose wires changed                   607                     435, all touched
held nets changed                          0 of 1,087              0 of 1,051
flow setup WNS at SS (patch)               +51.7 ps (+94.1 ps)     +9.7 ps (+9.7 ps)
flow hold WNS at FF (patch)                +6.5 ps (+30.4 ps)      +5.1 ps (+22.6 ps)
sign-off setup WNS at SS                   +43.6 ps                +1.7 ps
sign-off hold WNS at FF                    +4.4 ps                 +4.7 ps
frozen table (sign-off)                    11 of 11                11 of 11
=========================================  ======================  ======================

The sign-off figures of release 1.3 come from a run of the working tree at ``38b8e75``
with the new port references, stopped after its timing and frozen checks so that the
release run could have the machine. The capture registers went into chain 74 ahead of
``u_schedule.pending[52]``, where the stage's placement put them on this top, so the
frozen table's exceptions name that register.

The ECO now costs the level 40 ps of setup WNS against the frozen top's +41.7 ps. The
patch path is the level's worst path. Nothing in the frozen layout can be resized, so
more room needs either a faster read patch or a decoder path that the frozen top leaves
less tight, and this is left open.

Goals
-----

The goals (``signoff/kithara_sme_eco1.toml``) are derived on the new frozen top as
follows.

* Cells added, 226 to 282: the 226 cells of the patch (223 gates and registers and the
  two clock buffers ``clkbuf_eco1`` and ``clkbuf_eco1_late0``), and one repair or hold
  buffer for each of the 40 capture registers, the 8 changed registers and their 8 scan
  inputs.
* Cells removed, moved and resized: none.
* Nets rerouted, at most 716: the nets that the stage's pass on this top touches.
* Setup WNS at least +0.7 ps and hold WNS at least +3.7 ps: the sign-off figures of the
  stage's first pass on this top less 1 ps. These rest on that pass and not on the frozen
  top, as the patch path now sets the level's setup WNS. The frozen top's own figures are
  +41.7 ps and +7.0 ps.
* Die area 140,662 to 140,664 um2: the frozen die.
* Power at most 459.8 mW: release 1.3's target (specification, Power).
