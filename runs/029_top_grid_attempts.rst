.. ===========================================================================
.. 029_top_grid_attempts.rst : top grid against a slice drawing at its centre
.. ===========================================================================

=====================================================
029 Top grid against a slice that draws at its centre
=====================================================

The sign-off command's drop analysis takes each hardened slice's power
(74.3 mW, 106 mA) at the middle of each of its M6 supply pins. The
middles of all 15 VDD pins (16 VSS) are joined in one node at the slice's
centre column, so the current divides between the pins by their paths to
the feed rows. The Gram array and the Cholesky units sit in the middle of
a slice, so this case can happen in silicon, and the top's grid was tried
against it. The RTL, the slice's grid, pins and outline, the die and the
feed rows (M7, five rows 43.416 um apart on every M7 strap) were left
as they are.

Where the drop arises
---------------------

A ``signoff run signoff/cfe_top.toml --only power,ir`` on the routed base
of commit f4eeaf2 read what records 019 and 024 read::

    fail drop/VDD: 2.6214 % (at most 2), 18.3 mV at u_slice2 (294.804, 123.657)
    fail drop/VSS: 2.4831 % (at most 2), 17.4 mV at u_slice3 (408.276, 128.673)

``flow/cfe_top/ir_split.py`` reads the analysis's ``ir/NET.current.csv``
and ``NET.voltage.csv`` for the worst slice. It sums the loss, I squared
times R, of every M6 pin segment, V6 array and M7 strap segment over the
slice, at 0.38 ohm a square on M6, 0.401 on M7 and 8.2 ohm a V6 cut (28
cuts an array), and splits the node's drop in the same proportion. The
losses come to within 5% of the node's drop times the slice's 106 mA,
since the top's own cells draw some current through the same straps. For
each pin it
also follows the strongest branch from the node along the pin to the
first array and down that strap to the nearest feed row, which sums to
the node's drop within 4%. The script fails where either sum misses, as
it did with a wrong strap width (0.288 um for 0.544).

=========================  ==========  ==========  ==========
Share of the VDD drop      M6 pins     V6          M7 straps
=========================  ==========  ==========  ==========
Loss over the slice        9.60 mV     0.39 mV     8.36 mV
                           (52%)       (2%)        (46%)
Branch of the pin at       8.0 mV      1.1 mV      9.1 mV
y = 199.257 um (11.5 mA)
=========================  ==========  ==========  ==========

The VSS split was the same, 52%, 2% and 46%. The pins nearest a feed row
carry most current, such as the one above, 3.9 um from the row at
195.372 um. The middle of a pin lies 1.04 and 1.12 um from the two
nearest VDD straps, and the current spreads along the 0.288 um pin to
several straps on each side before the straps carry it to the feed rows.
The pins are the slice's own and stay as they are, so the top's grid can
shorten their share only by the spacing of its straps.

The top's global route used 711 of M7's 739,714 track units (0.10%),
and its detailed route put no signal wire on M7 over any slice. Every M7
track over the slices is free for the grid. The straps are already
0.544 um wide, the widest that the technology's M7 width table allows
(0.032, 0.16, 0.288, 0.416 and 0.544 um). The V6 arrays are already the
largest that a 0.288 um pin under a 0.544 um strap holds at the 78 nm
cut pitch that V6's spacing asks for (4 by 7). So wider straps and more
cuts were not open, and all three attempts changed the M7 pitch. Each set
the top's whole M7 grid, so that the drop at the slices was judged
before any work went into confining the change to the slices.

Attempts
--------

Each attempt rebuilt the top with ``make top-final`` in a scratch copy of
the repository, at 8 threads for attempt 1 and 4 for the others. It was
judged first at placement by ``make top-ir-distributed TOP_IR_PARTS=1``.
That check uses the same solver, resistances and feed points and takes
each slice whole, as the command does (2.62% on the base). The command's
analysis can't judge a placed layout ("extraction found no routed net"),
so each attempt was then routed and judged by ``signoff run --only
power,ir``. The VSS strap follows each VDD strap at half the pitch. Each
offset keeps the worst slice's pin middles as near as that pitch allows
to straps of both nets.

=====================================================  =============  ==============  ================  ==========  ========
Grid                                                   Feed points    Own check       Sign-off, VDD /   Overflow    Setup at
                                                       a net          at placement    VSS               at route    route
=====================================================  =============  ==============  ================  ==========  ========
Base: 0.544 um straps, 2.16 um pitch                   1,070          2.62 / --       2.621 / 2.483%    1 track     +28.5 ps
1: 0.544 um straps, 1.28 um pitch, offset 0.700        1,810          1.96 / 1.87%    1.969 / 1.871%    25 tracks   +68.5 ps
2: 0.416 um straps, 1.152 um pitch, offset 0.252       2,010          2.00 / 1.91%    2.010 / 1.913%    32 tracks   +41.2 ps
3: 0.544 um straps, 1.232 um pitch, offset 0.136       1,880          1.92 / 1.82%    1.927 / 1.827%    22 tracks   +33.6 ps
=====================================================  =============  ==============  ================  ==========  ========

Attempt 1 halved the pitch's distance from a pin's middle to the nearest
straps and put more straps beside it. Attempt 2 aimed at the M6 share
alone, with narrower straps that fit a still finer pitch. Attempt 3 took
the densest M7 that the rules allow, 0.072 um between straps of 0.544 um.
The shares of the VDD drop moved as follows, split by loss as above:

================  ========  ========  =========  ===========
Grid              M6 pins   V6        M7 straps  Node's drop
================  ========  ========  =========  ===========
Base              9.60 mV   0.39 mV   8.36 mV    18.35 mV
1                 6.96 mV   0.32 mV   6.50 mV    13.78 mV
2                 6.28 mV   0.43 mV   7.36 mV    14.07 mV
3                 6.79 mV   0.32 mV   6.38 mV    13.49 mV
================  ========  ========  =========  ===========

Attempt 1 took 2.6 mV from the pins and 1.9 mV from the straps, and
attempt 3 a little more of each. Attempt 2 took the most from the pins,
3.3 mV, but its narrower straps gave back on M7 more than that gained.
The pins still carry half of what is left. The straps' width and density
are at the rules' limits, and the feed rows are the plan's.

None of the three brought VDD within the 1.90% goal. The best, attempt
3, read 1.927%, which is within the top's 2.0% share but over the goal
that keeps room for the raised revision's power. Each attempt also took M7
from the global router almost whole (M7 resources fell from 739,714 to
15,000 to 17,000), and 22 to 32 tracks of overflow appeared in the south
strip, where the base has 1. None of them had overflow over the slices or
in the north margin. A grid confined to the slices would keep
the strip's M7, but it would put the same straps over the slices, so its
drop there would be about attempt 3's.

Result
------

The top's grid stays as it is. The rows ``cfe_top:ir``,
``cfe_top:goals:ir_drop_pct`` and ``cfe_top-eco:ir`` in
``signoff/pending`` keep their ``tool:`` reasons and now give the best
figure, 1.93%. The project's distributed check still stands in (1.09%,
record 026).

What is unchecked
-----------------

No attempt was signed off whole, and none went through timing repair
beyond the stock flow's, or DRC. One change was not tried, because three
were allowed. A pitch of 113.472 / 88 um (about
1.289 um) repeats exactly once per slice pitch, so a VDD strap could
stand within 0.06 um of every slice's centre. The pin's current would
then enter the top's grid at its middle, though it would still spread
along the pin to the straps on each side, so its effect on the M6 share
is not known.
It is the first change to try at the next revision of the top's grid.
