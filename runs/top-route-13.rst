top-route-13: the top with the repaired reception, report slots and window
==========================================================================

The partition and the top were laid out again at the frozen outline and floorplan. Three
units of the top changed (specification, Reception, Reports, Schedule and descriptor
pairing): ``ksme_tone_dist`` starts an NDP only at (LTF 0, tone 0) and ends a chain by
per-chain gap time-outs instead of the 17,408-cycle NDP time-out, ``ksme_packer`` carries
each beat's slot and release flag through its output and skid registers, and
``ksme_schedule`` opens a window the cycle after the transfer. The flow now reads the
parasitics before the port constraints in every timed stage (port-references-1), and the
shift mode times ``scan_en`` (scan-enable-1). The partition's RTL is unchanged, and its
layout changed through the flow alone. Every run is ``make layout-ksme_chain
gds-kithara_sme timing-kithara_sme`` at 8 threads, at commit ``66a46de``, whose layout
sources are those of the sign-off runs below.

Result
------

The repairs cost the top's timing nothing that the repair did not recover, and the
route is clean:

==============================================  ================  ================
Figure                                          top-route-12      top-route-13
                                                (release 1.3)
==============================================  ================  ================
flow setup WNS at SS, func                      +43.8 ps          +51.5 ps
flow hold WNS at FF, func                       +8.0 ps           +8.5 ps
flow setup WNS at SS, shift                     +2,444 ps         +1,493.6 ps
router violations, overflow                     0, 0              0, 0
sign-off setup at SS (slack run)                +41.7 ps          +49.3 ps
sign-off hold at FF (slack run)                 +7.0 ps           +5.0 ps
partition flow setup at SS, hold at FF          +5.3, +9.5 ps     +5.8, +1.1 ps
final DEF, partition and top                    9cac1df9,         d6b36181,
                                                83a5f4cd          0ad81c4b
==============================================  ================  ================

The shift mode's setup fell because ``scan_en`` is now timed there; its worst path is the
top's buffering of ``scan_en`` into a partition's view (scan-enable-1). The partition's
hold at FF in the flow is on ``scan_in[14]`` into a scan input, whose wire the global
route's estimate read 9 ps short (port-references-1).

The top's sign-off slack run (``--only slack``) gave the port-reference file of the ECO
level (``scripts/port_references.py``, commit ``66a46de``).
