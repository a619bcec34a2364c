.. ===========================================================================
.. 006_top_place_base.rst : top-level placement at the base period
.. ===========================================================================

====================================
006 Top-level placement, 1,017.25 ps
====================================

The top RTL of commit dacf8b7 went through ``make top-checks top-place
top-congestion`` at 1,017.25 ps with 4 threads: synthesis against the
slice's slow view, the outline from the slice abstract, pins and macros
placed by query, scan swap, the power grid, global placement, stitching
of the top's own chains, repair of slew and capacitance, detailed
placement, setup repair with 31 ps in hand, and a global route without
timing. The slice views came from ``make top-slice-views``, which wrote
them from the slice flow's placed database, one corner a session, from
the slice SDC without its driving cells. They carry the slice's ideal
clock and estimated wires, so every figure of a path across the boundary
is an estimate, as are those that rest on the typical-only SRAM views.

Floorplan
---------

The outline follows from the slice abstract (103.464 x 164.970 um) and the
strips, as listed below.

===============================  ============================================
Item                             Value
===============================  ============================================
Die                              465.264 x 217.080 um, aspect ratio 2.14
Slices, west to east             x = 16.128, 129.600, 243.072, 356.544 um,
                                 y = 46.080 um, all R0
Channels between slices          10.008 um each
South strip / north margin       46.08 um / 6.03 um
West column / east margin        16.128 um / 5.256 um
Output banks                     on the south core edge, one over each
                                 record word's detector pins, pins west
Noise RAM                        west core edge, top at 211.152 um, pins east
Top cells placed                 15,396, 2,857.6 um2, SLVT 2.3%
===============================  ============================================

The picture below was drawn by ``flow/common/picture.tcl`` from the placed
DEF: the slice row, the noise RAM at the top of the west column, the
output banks along the south edge of the east half, and the pins on the
south and north edges.

.. image:: 006_top_place_base.png

``check_floorplan.py`` passed all 101 of its checks on the placed DEF:
the slice row and channels, the banks and noise RAM, keep-outs, the
order of all 851 pins (estimator antenna-major with I and Q interleaved
from the west end, detector in record field order), the AXI4-Lite and
scan pins on the north edge, the chains and the feed points. The flow
checks passed in both modes after global placement.

Timing
------

The figures below are at the slow corner with ideal clocks, and hold at
the fast corner, before the clock tree.

===================================  =========================================
Figure                               Value
===================================  =========================================
Setup WNS / TNS                      146.1 ps / 0.0 ps
Hold WNS (before the clock tree)     -14.6 ps, noise RAM address pins
Scan chains 48 to 54 (clk)           755 to 759 flops each
Scan chain 55 (axi_clk)              89 flops
===================================  =========================================

The worst path into each unit is listed below.

==============  ==========  ==============================================================
Unit            Slack (ps)  Path
==============  ==========  ==============================================================
u_status        146.1       cancel_count_q[1] -> cancel_count_q[31]
u_input_port    166.5       rst_n -> est_ready_q
u_output_port   166.7       rst_n -> main_valid_q
u_output_fifo   192.4       det_ready -> downstream_q[1]
u_drain         204.8       reserved_q[6] -> reserved_q[6]
u_axi_slave     209.8       rst_n -> state_q[0]
u_distributor   212.7       scan_in[53] -> col_data_q[3][12]
u_noise_port    237.2       scan_in[48] -> request_seen_q
u_output_bank5  235.7       u_output_fifo.head_select_q[3] -> u_macro
u_noise_ram     364.4       u_axi_slave.request_noise_q -> u_macro
slice inputs    392.1       scan_in[35] -> u_slice2
==============  ==========  ==============================================================

The worst path is the increment of a 32-bit event counter. The port
paths (rst_n, det_ready, est_ready) keep more than 160 ps, and paths
into the slices more than 390 ps against the slice's placement view.

Congestion
----------

The global route left 503 tracks of overflow on 463 gcells, all of them
horizontal and in the south strip (345 in its east half, 158 in its west
half). The north margin, the west column and the channels have none. The
tightest gcells, at (364.8, 1.1) to (367.1, 3.4) um, stood at 105% of
what detailed routing can fill, and none of the die above 100%.

Sign-off check
--------------

``make top-early`` (``signoff run --early`` on the placed DEF, with the
slice views of this run) passed lock, placement (taps), exceptions,
constrained and sdc in both modes::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 46 s
    PASS  constrained  19 of 19 items passed, 46 s
    PASS  sdc          21 of 21 items passed, 47 s

``check_floorplan.py`` was seen to fail on a copy of a placed DEF with
two estimator pins swapped and a slice moved 3 um east ("estimator pins
antenna-major ..." and "channels ... 12.792 um"), and the make stage
failed, as it should, while the committed feed points were those of an
earlier outline.

What is unchecked
-----------------

No clock tree, hold repair, detailed route, extraction or static drop
yet. The slice views are not those of a routed slice, and the top's tree
is not yet balanced against the slices' insertion delay.
