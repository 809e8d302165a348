eco1-3: the counter-read ECO with its own decode registers
==========================================================

The counter-read ECO (eco1) stays a scripted stage on the routed top, now on the top laid
out with the repaired reception, report slots and window (top-route-13). Its read patch
had cost the decoder's path into ``resp_rdata`` 112 ps on release 1.3's top, and the
project's flat timing check failed there by 15.5 ps (release-1-3). Every figure on an
SRAM path is an estimate. The runs below are ``make layout-kithara_sme_eco1`` and
``make check-flat-timing-kithara_sme_eco1`` at 8 threads. The stage's last change splits
the new registers' clock leaf (see Clock leaf split); its final DEF is ``d44bf4f8``.

Cause and fix
-------------

The patch decoded the counter read from the frozen registers ``dec_valid``,
``dec_local``, ``dec_write`` and ``dec_addr``. Its gates loaded their outputs, which also
drive the frozen decoder of ``local_rdata``, and the select came through as many levels
as that decoder. The ECO's RTL (``eco/rtl.patch``) now decodes the counter read as the
access is taken, beside ``dec_*``, into registers of its own: ``count_read`` (reset to 0,
set by a read of 0x0020 to 0x0027) and ``count_addr`` (the address's low three bits,
loaded with ``acc_valid``). A read with a capture waiting takes the captured byte ahead of
the frozen next state, so the read patch (``flow/kithara_sme_eco1/read_patch.sv``) is a
2:1 choice in front of each ``resp_rdata`` register whose select comes only from new
registers. ``count_read`` equals the old decode in every cycle, since ``dec_valid`` is
``acc_valid`` a cycle later and the ``dec_*`` fields are loaded from the same access, and
the ECO's netlist is proved equivalent to the patched RTL.

On this top the frozen path from ``u_regs.dec_addr[1]`` through the decoder still set the
level's worst path, with the patch's last gate behind a frozen OAI22x1 that now drives a
longer wire. Flat timing read it 18 ps tighter than the stage did, so the eight changed
registers are now clocked two buffers behind their leaf (``eco_late_stages``), not one.
That layout's detailed route left one M4 short between a touched net and a new one, so
the stage now routes the touched nets of any violation left again from their guides
(``reroute_passes``), which ended at 0 violations. The last column is that layout (final
DEF ``6a1e28f5``, commit ``74c864b``).

==============================================  ==============  ==============  ==============
Figure                                          one late        one late        two late
                                                buffer, old     buffer, new     buffers, new
                                                patch           patch           patch
==============================================  ==============  ==============  ==============
top                                             release 1.3     top-route-13    top-route-13
stage setup WNS at SS (patch paths)             +9.7 (+9.7)     +13.3 (+13.3)   +29.0 (+29.0)
stage hold WNS at FF (patch paths)              +5.1 (+22.6)    +6.7 (+21.9)    +8.5 (+22.1)
flat setup at SS in func (own check)            -15.5           -5.0            +5.8
flat hold at FF in func (own check)             not read        +6.0            +6.2
==============================================  ==============  ==============  ==============

The new patch on release 1.3's own top (final DEF ``83a5f4cd``) gave the stage +46.7 ps
at SS and flat timing +10.7 ps, whose worst path then lay inside a partition.

Goals
-----

The goals (``signoff/kithara_sme_eco1.toml``) were first derived on the new frozen top
from a sign-off run of the stage's layout before the reroute rounds, with ``--only
slack,frozen`` at commit ``1920fa0`` (setup +21.6 ps at SS, hold +5.1 ps at FF, 215 cells
added, 776 nets rerouted). That run failed the frozen table on one item: the stage
stitches the new registers into scan chain 68 ahead of ``u_rxbus.exit_q[501]`` on this
top, not ahead of ``u_schedule.pending[52]``, and the table's exceptions now name that
register. The goals now stand on the split-leaf layout (see Clock leaf split below):

* Cells added, 211 to 271: the patch's 211 cells (159 gates, 44 registers, the two leaf
  buffers ``clkbuf_eco1`` and ``clkbuf_eco1_leaf1`` and six late buffers for the changed
  registers' three leaves), and one repair or hold buffer for each new register, changed
  register and changed register's scan input.
* Cells removed, moved and resized: none.
* Nets rerouted, at most 813: the nets that the stage touches.
* Setup WNS at least +48.2 ps: sign-off's figure on the final layout less 1 ps. Hold WNS
  at least +4.1 ps: sign-off's +5.1 ps on the layout before the split less 1 ps; the
  split layout meets it with +4.9 ps.
* Die area 140,662 to 140,664 um2, and power at most 459.8 mW, as before.

Clock leaf split
----------------

The release run of the layout with one new leaf (final DEF ``6a1e28f5``, at ``cb0f0dc``)
failed sign-off's clock check on one bar: the clock slew at TT was 60.2 ps at six of the
new registers, where 60 ps is allowed (``u_regs.held_byte[1][0]`` worst, 80.9 ps at SS).
The stage hung all 44 new registers on one buffer of the counters' leaf driver's size
(``BUFx6f_ASAP7_75t_SL``), whose own leaf clocks 23 registers. The placement step now
splits the new registers' leaf wherever it would carry more registers than the counters'
leaf: it sorts them along the axis on which their targets spread most, cuts them into
runs of equal size, and hangs each run but the first on a buffer of its own
(``clkbuf_eco1_leaf1``), of the same size and fed from the same net, placed at the mean
of its registers' targets. Here that gives two leaves of 22 registers. The ECO's frozen
table exceptions name the new buffer.

The stage's ``make layout-kithara_sme_eco1`` at ``688643a`` (final DEF ``d44bf4f8``),
against the layout before it:

==============================================  ==============  ==============
Figure                                          one new leaf    two new leaves
                                                (``6a1e28f5``)  (``d44bf4f8``)
==============================================  ==============  ==============
sign-off clock slew at TT (worst pin)           60.2 ps         33.9 ps
stage's clock leaf report, new leaves' max      not read        42.2 / 37.1
slew at SS (counters' leaf 28.7 ps)
new leaves' mean arrival after the counters'    not read        +5.7 ps (SS),
leaf                                                            +3.6 ps (FF)
stage setup WNS at SS (patch paths)             +29.0 (+29.0)   +51.0 (+52.5)
stage hold WNS at FF (patch paths)              +8.5 (+22.1)    +6.7 (+32.7)
sign-off setup WNS at SS                        +20.2 ps        +49.2 ps
sign-off hold WNS at FF                         +5.1 ps         +4.9 ps
flat setup at SS in func (own check)            +5.8 ps         +12.9 ps
flat hold at FF in func (own check)             +6.2 ps         +4.9 ps
cells added, nets rerouted (sign-off)           215, 777        218, 770
nets the stage touches                          812             813
==============================================  ==============  ==============

The read patch's path from ``u_regs.dec_addr[1]`` to ``u_regs.resp_rdata[0]`` went from
+20.2 ps to +52.0 ps at sign-off. With one more target the fill windows and the new
cells' legal places changed; the two layouts' paths were not compared cell by cell. The
flat setup WNS (+12.9 ps) is now the top's own, outside the patch. Flat hold at FF fell
from +6.2 to +4.9 ps on a path of the class that the flat check calls the rest; it is
above 0 and equals sign-off's hold WNS.

The sign-off figures of the split layout are from the ECO level's recorded checks at
``688643a`` (``--only`` the release record's checks, ``--record``) and from sign-off's
``--only lock,design,frozen,slack,clocks,goals`` on the same layout; those of the layout
before it from its recorded checks at ``6927eb8`` and its release run at ``cb0f0dc``,
stopped once its clock check had failed. The own checks are ``make checks`` at
``688643a`` and ``6927eb8``.
