.. ===========================================================================
.. 032_grid_revision.rst : supply grid revised at the cause of the drop
.. ===========================================================================

=========================================
032 Supply grid revised for release 1.1
=========================================

The sign-off command's drop analysis takes each hardened slice's power
(74.3 mW, 106 mA) at the middle of each of its M6 supply pins, and at
release 1.0 it read 2.62% on VDD at the top against the 2.0% share and
the 1.90% base goal. Record 029 changed only the top's M7 pitch and
reached 1.93% at best. This record attacks the larger share, the slice's
own pins, and then tries denser M7 over the slices only. The RTL (commit
4288a47), outline, signal pins, macros, feed rows and locked limits are
those of release 1.0.

Where the drop arose
--------------------

``flow/cfe_top/ir_split.py`` now reads each M7 strap's width and each V6
array's cuts from the routed DEF, so that straps and arrays of several
sizes are split correctly. It also counts M7 only over the slice's rows,
because M7 below and above a slice carries mostly the top's own cells'
current. The losses then account for the node's drop within 2% in every
layout below (within 5% with the old accounting of record 029). Read
this way, release 1.0's VDD drop at u_slice2 was 56% in the slice's M6
pins, 2% in V6 and 42% in the top's M7.

Slice pins
----------

The slice's M6 supply pins were single 0.288 um straps of each net every
10.8 um, and the analysis draws the slice's current along 15 of them
(VDD). They are now two 0.416 um straps of each net every 5.4 um
(``flow/cfe_slice/pdn.tcl``, commit ce1a072), one of the changes that the
plan names. There are twice as many pins, each a third less resistive,
and the top's V6 arrays grow with the pins from 4 by 7 to 5 by 7 cuts.
Over each slice the top now has 1,425 V6 arrays of each net with 49,088
cuts, where release 1.0 had 712 arrays with 19,635 cuts.

Before routing, the slice was judged at placement and global route. The
table below compares it with release 1.0's slice (run 031).

================================  =================  =================
Slice                             Release 1.0        Revised pins
================================  =================  =================
Setup after placement repair      +56.9 ps           +57.0 ps
Setup at global route             +49.9 ps           +46.2 ps
M6 global-route resource          288,316            250,726 (-13%)
M6 demand, share of resource      55,772 (19.3%)     50,380 (20.1%)
Global-route overflow, any layer  0                  0
Router violations                 0                  0
================================  =================  =================

The slice's M6 carries a fifth of its signal demand and had room for the
straps. The slice's whole sign-off run then passed::

    PASS  ir           2 of 2 items passed, 509 s
            drop/VDD: 0.43171 % (at most 1), 3.02 mV at clkbuf_macro_5_clk (25.434, 72.63)
            drop/VSS: 0.47914 % (at most 1), 3.35 mV at clkbuf_macro_5_clk (25.434, 72.9)
    SIGNOFF PASS cfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +68.3 ps at SS and hold +10.1 ps at FF, against +67.4 and
+9.5 ps at release 1.0, and the same 74.29 mW. The slice's own drop fell
from 0.67% to 0.48%, within its 0.95% base goal and 1.0% share.

Attempts on the top
-------------------

Two attempts were made, each rebuilt with ``make top-final`` on the new
slice views. Each was judged at placement by ``make top-ir-distributed
TOP_IR_PARTS=1``, which takes each slice whole as the command does, and
then routed by ``signoff run signoff/cfe_top.toml --only power,ir`` on an
``--out`` of its own. Each routed result was split by ``ir_split.py``.

1. The new slice pins under release 1.0's top grid (0.544 um M7 straps at
   a 2.16 um pitch). The top's grid scripts were unchanged, and the V6
   arrays grew with the pins.
2. As 1, with a 0.16 um M7 strap in each gap of that pattern over the
   slices only (commit 86a9d47). The grid generator laid them over the
   whole die, so that they cross the slices' pins as the core straps do,
   and ``gap_straps.tcl`` then cut each back to the span of its arrays
   over one slice. The south strip, the west column, the channels and the
   north margin kept release 1.0's M7. A 0.288 um gap strap would have
   kept 0.124 um to its neighbours, but the grid generator silently drops
   a strap that lies within 0.144 um (twice the wide-metal spacing) of a
   strap of another set. Per-slice macro grids were tried first and left
   each slice's straps joined to the rest of the grid only through the
   feed points, which fails the connectivity check.

The table below gives the feed points, the drop and the global route of
each layout.

===============================  ======  ==============  ==============  ========  ===========
Top                              Feed    Own check at    Sign-off, VDD   Overflow  M7 global-
                                 points  placement       / VSS           at route  route
                                 a net   (slice pins)                              resource
===============================  ======  ==============  ==============  ========  ===========
Release 1.0 (runs 029, 031)      1,070   2.62 / --       2.621 / 2.483%  1         739,714
1: new slice pins                1,070   1.186 / 1.195%  1.180 / 1.191%  4         739,714
2: 1 and 0.16 um gap straps      1,822   1.036 / 1.055%  1.149 / 1.163%  12        321,432
===============================  ======  ==============  ==============  ========  ===========

``flow/cfe_top/check_floorplan.py`` counted the feed points of each net
on both layouts and found every one within the width of a strap of its
own net (402 straps of each net with the gap straps, 214 without), with
at most 43.4 um between feed points along any strap::

    pass  VDD: 402 M7 stripes, 1822 feed points
    pass  VDD: every feed point on one of its M7 stripes
    pass  VDD: feed pitch along every stripe 43.4 um, at most 50

The check now holds a point to its strap's width rather than to 0.3 um
of its centre. It was seen to fail on a VDD point moved onto the VSS
strap beside it and on one moved 0.32 um off its strap's centre.

The own check at placement read attempt 1 within 0.01 points of its
routed sign-off result, but attempt 2 0.11 points below its own. The cause
of that gap was not found, so attempt 2 is judged by its routed result.

The split of each routed result at the worst slice follows.

====================  ========  ========  =========  ===========
VDD at u_slice2       M6 pins   V6        M7 straps  Node's drop
====================  ========  ========  =========  ===========
Release 1.0           10.22 mV  0.42 mV   7.71 mV    18.35 mV
1                     4.67 mV   0.26 mV   3.33 mV    8.26 mV
2                     4.54 mV   0.28 mV   3.22 mV    8.04 mV
====================  ========  ========  =========  ===========

The slice's pins halved both their own share and the top's M7 share,
since the current now enters twice as many straps and arrays. The gap
straps then took 0.11 mV more from M7 and 0.13 mV from the pins, 0.03
points of drop in all. They cost 57% of M7's global-route resource, all
of it over the slices, where M7 is the only layer on which a top net can
cross a slice, and their placement left 12 gcells of south-strip
overflow against 4.

Result
------

The grid of attempt 1 is kept, and commit 3b1ae3a takes the gap straps
back out. The top reads 1.180% on VDD and 1.191% on VSS under the
sign-off analysis, within the 1.90% base goal, and the project's
distributed check reads 1.19% with each slice whole and the same with 24
columns a slice. The rows ``cfe_top:ir``, ``cfe_top:goals:ir_drop_pct``
and ``cfe_top-eco:ir`` leave ``signoff/pending``, since nothing fails
under them. The raised revision's figures are in record 033.

Overflow
--------

The top grid in the south strip is release 1.0's in both attempts, and
neither put overflow over the slices or in the north margin. The south
strip's band between the output banks and the slices (y 29 to 46 um),
where release 1.0 had 1 track, has 4 in attempt 1::

    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (324.9000, 41.6100) - (325.4700, 42.1800) on Layer -

Each is one track on one gcell under u_slice2, among the
drain's and the distributor's nets, as in record 024. The new slice's
timing views changed the top's repair and its placement, and this band
moves with every such change (1 to 5 tracks in record 024). The
placer's seed could not be varied through the flow's variables, so the
spread over placements was not measured here. The detailed route is clean, and the
row ``top_global_route`` gives the 4 tracks.

What is unchecked
-----------------

Attempt 2 was not carried past ``--only power,ir`` or through DRC. A
third attempt was not needed. The first top runs of each attempt read
73.5 mW, because the slice's power is taken from its own whole sign-off
run and none stood in the scratch folders; both were run again once the
slice's whole run had passed, and only those runs are given above.
