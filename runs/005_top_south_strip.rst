.. ===========================================================================
.. 005_top_south_strip.rst : height of the top level's south strip
.. ===========================================================================

=================================
005 Top level, south strip height
=================================

The top RTL of commit dacf8b7 (56 scan chains) was synthesized at
1,017.25 ps and taken through the top's floorplan, scan swap, global
placement, scan stitch, repair and detailed placement with setup repair,
and then a global route without timing (``flow/cfe_top/congestion.tcl``),
by ``make top-place top-congestion`` with 4 threads. Only the south
strip's height in ``floorplan.py`` and the M6 strap pitch in ``pdn.tcl``
changed between the runs. The slice stood in
as the views that ``make top-slice-views`` wrote from the slice flow's
placed database (103.464 x 164.970 um, 12 chains), so the slice's side of
every boundary path is an estimate.

Cause
-----

The plan's 36 um strip overflowed in its east half, all of it in the
horizontal direction. The six output banks stand 28 um tall on the strip's
south edge and block M1 to M4, so the buses that run east and west there
(the distributor's beat to every slice, the factor words to the drain, the
drain's words to the banks) can cross a bank only on M6, or in the band
between the banks and the slices. In a 36 um placement, 750 to 826 of the
strip's nets cross the middle of each of the first three banks, while M6
over a bank and the 7 um band above it give about 600 tracks by the
layers' pitches, after the router's 25% reserve. The global router put
its tightest gcells at (326.0, 22.8) to (328.3, 25.1) um, at 163% of what
detailed routing can fill, with 0.9% of the die above 100%.

An earlier arrangement, with the banks in three pairs facing each other
in the middle of the east half, was tried at 36 um on a stand-in of the
slice at the plan's size before these runs. It overflowed by 17,034
tracks, against 10,690 for the banks spread one over each record word's
detector pins, which every run below uses.

Fix
---

The strip is 46 um high. The die grows by 10 um to 465.264 x 217.080 um,
an aspect ratio of 2.14. Straps of M6 at twice the stock pitch were tried
to give the buses more of M6, and at 46 um gained little (413 tracks
against 503), so the top keeps the stock 5.4 um and its lower drop.

The runs are listed below, as 005a to 005c and 006 in the table of runs.
Setup slack is at the slow corner with ideal clocks and wires estimated
from the placement, hold at the fast corner before the clock tree.

=============  ==========  ========  ===============  ==========  ===========  =============
South strip    M6 pitch    Aspect    Overflow         Setup (ps)  Hold (ps)    Cells (um2)
=============  ==========  ========  ===============  ==========  ===========  =============
36 um          5.4 um      2.25      10,205 tracks    95.2        -14.8        2,861
40 um          5.4 um      2.20      4,089 tracks     127.5       -13.3        2,813
46 um          10.8 um     2.14      413 tracks       111.0       -14.2        2,853
46 um          5.4 um      2.14      503 tracks       146.1       -14.6        2,858
=============  ==========  ========  ===============  ==========  ===========  =============

At 46 um the tightest place reads 105% of what detailed routing can fill
and the router counts 0.0% of the die above 100%, against 0.9% at 36 um. No
gcell of the north margin, the west column or the channels overflows in
any run.

What is unchecked
-----------------

The slice's views come from its placement with ideal clocks, not from a
routed slice. Detailed routing, the clock tree and the static drop were not
run.
