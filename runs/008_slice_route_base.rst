.. ===========================================================================
.. 008_slice_route_base.rst : slice clock tree and routing, base period
.. ===========================================================================

===========================================
008 Slice clock tree and route, 1,017.25 ps
===========================================

The slice was taken from the repaired placement through the clock tree,
global and detailed routing, fill and GDS at 1,017.25 ps with
``make slice-final``, on the RTL of commit 80b5a63 with 12 scan chains.
Every stage ran with 8 threads. Slacks below are from
``flow/common/timing_report.tcl`` on the extracted SPEF, one corner to a
session, with the functional SDC read after the tree as sign-off reads it.
Two things had to change before the layout was clean: how the SRAM clock
pins join the tree, and how the router enters the input banks' pins.

SRAM clocks
-----------

The clock pins of the six SRAMs are taken off ``clk`` before the tree is
built (``flow/common/pre_cts.tcl``), because the tree builder puts
macros on a tree of their own, balanced apart from the registers. After
the tree they were first hung straight on the nearest leaf net, then on
the net one level above it. Both left the SRAMs late: each bank's clock
pins load the net with 50 fF, and after detailed routing one such net
drove its other registers with a 95 ps slew and 123 ps of wire delay::

    15  150.1   94.9   28.2  142.6 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_R)
     7    5.6   14.8  123.5  266.1 ^ clkbuf_leaf_67_clk/Y (BUFx6f_ASAP7_75t_R)
    ...
                             -53.3   slack (VIOLATED)

Each SRAM now gets a buffer of its own, of the size of the leaf buffers,
driven from the tap nearest its pins, so it stands in the tree as one
more leaf (``flow/common/post_cts.tcl``). The SDC is then read again with
the tree built and setup and hold are repaired together.

The table below gives each way at the stage where it was judged. The
hold buffers vary by some hundreds from one placement to the next (the
tap one level up gave 2,342 and 2,568 on two placements), so the routed
slacks decided the choice. The layout signed off in record 011 has 2,583.

================================  ============  ============  ============
Figure                            Leaf net      Level above   Own buffer
================================  ============  ============  ============
Hold buffers after the tree       3,304         2,342         2,975
Setup WNS, SS, routed (ps)        --            14.6          64.2
Hold WNS, SS, routed (ps)         --            -38.0         22.5
Hold WNS, FF, routed (ps)         --            -60.0         9.4
================================  ============  ============  ============

Pin access of the input banks
-----------------------------

Detailed routing first ended with 629 violations, all on M4 along the pin
edge of the second column of input banks: spacing, end-of-line and
shorts between signal wires and the banks' VDD and VSS bars. The banks'
M4 supply bars end 48 nm inside the pin edge. Where the router dropped a
via from M5 onto a pin, the via's M4 landing and the patch that the
router added reached the bars::

    violation type: Short
        srcs: net:_2965_ net:VSS
        bbox = (27.8480, 7.6320) - (27.8650, 7.6560) on Layer M4

The first column never showed it, because its read data leaves eastward
on M4. Turning the second column to face the channel (so that both
columns face the landing registers and the operand slots) and moving it
one M4 track up did not help, since the router still entered those pins
from M5. A strip of M5 along every bank's pin edge is now kept clear by an
obstruction (``flow/cfe_slice/macro_place.tcl``), so every pin is entered
on M4 from outside. The last fault was a wire to the upper factor bank's
first pin against the lower bank's M4 obstruction, where the two banks
abutted; they now stand six M4 tracks apart.

=======================================  ==========
Layout                                   Violations
=======================================  ==========
Second column facing east                629
Both columns facing the channel          568
Second column one M4 track higher        568
M5 kept off the pin edges                1
Factor banks six tracks apart            0
=======================================  ==========

Results
-------

Global routing ended with no overflow on any layer (22% of the M2 to M6
capacity used, M3 most at 26%)::

    M3              528960        139373           26.35%             0 /  0 /  0
    Total          1947499        429930           22.08%             0 /  0 /  0

After detailed routing the router reported no violation, and no antenna
violation (ASAP7 has no antenna rules). The picture below was drawn by
``flow/common/picture.tcl`` from the final DEF: input banks in the
south-west, factor banks in the south-east, and the pins on the south and
north edges.

.. image:: 008_slice_route_base.png

Setup was repaired toward the raised period (a margin of 31 ps) and hold
with a margin of 10 ps at both corners. The sign-off command's figures are in records 010 and 011.

What is unchecked
-----------------

The flow's own slacks rest on one set of RC rules for every corner and on
the SRAMs' typical views, derated by 10%, so every figure that touches an
SRAM is an estimate.
