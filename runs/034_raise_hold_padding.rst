.. ===========================================================================
.. 034_raise_hold_padding.rst : hold cells of the timing ECO rounds
.. ===========================================================================

==================================================
034 Hold cells of the timing ECO rounds (F1)
==================================================

Release 1.1's raised top took 131 hold buffers in its round, although the
round's own timing read +12.5 ps of hold before the repair and sign-off read
+12.4 ps both before and after. ``eco/README.rst`` said that the buffers pad
ends that meet hold by too little, and the round's hold margin of zero was
meant to leave such ends alone.

Cause
-----

The round's session reads both corners' libraries, the base's SPEF for each
corner (one set of RC rules serves both) and the raised constraints, so its
hold slack is the fast corner's on the routed base's extracted parasitics.
In that session the repair reported no hold violation, and then padded 129
ends whose hold slack was positive but small, 131 buffers in all, the first
on a scan input of the drain (``u_drain.full_q[0]``). At a margin of zero or
above, the router's hold repair pads ends that meet hold narrowly by a
policy of its own, and only a margin below zero turns that off. The log
lines are kept in ``tools/README.rst``, section 6. The slice's round had the
same cause: 10 ends padded with 8 buffers.

Fix
---

Both rounds (``eco/cfe_slice_round1.tcl``, ``eco/cfe_top_round1.tcl``,
commit 28ef69b) repair hold to 1 fs under zero, so that they spend cells
only on ends that miss hold at either corner, and hold the spare cells of
release 1.2 out of every repair. Setup is still repaired to 5 ps past the
period.

The table below gives the cells that each round added.

===================  ==========================  =====================  =====================
Round                Worst hold in the session   Margin 0 (release 1.1)  Margin -1 fs
===================  ==========================  =====================  =====================
slice, 1.1 base      +9.99 ps                    8 added, 1 resized      0
top, 1.1 base        +12.54 ps                   131 added               0
slice, 1.2 base      +10.04 ps                   --                      0
top, 1.2 base        +10.73 ps                   --                      0
===================  ==========================  =====================  =====================

The rounds on release 1.1's bases (commit 28ef69b) read setup +24.8 ps
(slice) and +5.7 ps (top) at 986.43 ps and changed nothing. On release
1.2's bases they also change nothing, so the raised databases of release
1.2 are byte for byte their bases. Record 037 gives what that does to the
sign-off command's frozen check.
