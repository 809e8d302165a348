top-clock-2: the H-tree at the frozen outline
=============================================

The clock stage (``flow/kithara_sme/clock.tcl``) placed its fixed buffers on the die of
the frozen outline (372.924 x 377.19 um) in the release run (release-1, layouts built from
an empty build folder at ``105d198``). The figures are those of the own clock check over
both levels flat, with extracted parasitics, at SS and FF.

Cause and fix
-------------

On the new die the first try stopped with ``no free sites for htree_tap0 and its mirror
copies``. The tap buffers go just above the partitions' clock pins, and their place was
taken as the row below that point. At the new outline that row (149.31 um) lies inside
the spine's 1 um halo, where no row stands, while at the old outline the point fell
within a row. The buffers now go into the first row at or above their point.

==================  =======================  ================
Buffer              Place (um)               Drives
==================  =======================  ================
``htree_root``      1.404, 188.730           the trunk
``htree_trunk``     83.862, 188.730          the H's center
``htree_lower``     185.868, 149.580         taps 0 and 2
``htree_upper``     185.868, 227.340         taps 1 and 3
``htree_tap0..3``   90.828 / 281.124,        one partition
                    149.580 / 227.340
``clk_top_root``    185.868, 211.140         the register tree
==================  =======================  ================

Figures
-------

===============================================  ==================  ==================
Figure (own clock and hold-buffer checks)        SS                  FF
===============================================  ==================  ==================
root to the partitions' ``clk`` pins             178.5 to 179.3 ps   122.1 to 122.8 ps
tap spread (at most 25 ps)                       0.8 ps              0.7 ps
root to the registers, earliest to latest        375.7 to 422.5 ps   242.5 to 281.1 ps
insertion delay (at most 650 ps)                 422.5 ps            281.1 ps
skew over 44,405 registers (at most 120 ps)      46.8 ps             38.6 ps
root to the 60 macro clock pins                  398.7 to 429.4 ps   255.1 to 275.0 ps
===============================================  ==================  ==================

===============  ============  ==================  =========
Level            Hold buffers  Share of cell area  Limit
===============  ============  ==================  =========
``ksme_chain``   3,411         4.01%               under 7%
``kithara_sme``  6,199         5.67%               under 7%
===============  ============  ==================  =========

Against the figures at the old outline (top-route-10: insertion
412.4 and 281.8 ps, skew 48.5 and 50.4 ps, tap spread 1.0 and 1.1 ps), the insertion
grew by 10 ps at SS with the longer spine edges, and the spread stayed under a
picosecond.
