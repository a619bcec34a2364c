.. ===========================================================================
.. 013_top_route_base.rst : top level routed to GDS at the base period
.. ===========================================================================

==========================================
013 Top level, routed to GDS, 1,017.25 ps
==========================================

The top of run 012 went on through ``make top-final``: global route with
timing repair, detailed route up to M7 with antenna repair, fill cells,
timing repair on extracted parasitics, and the GDS merged with the
slice's (``build/cfe_top/slice_routed/cfe_slice.gds``, the routed base
slice). The kit's SRAMs have no layout, so the GDS holds only their
outlines' cells. The steps below were decided on runs of the same flow
that differed in one setting each, and placement changes when any input
of it does, so the overflow of two runs with one setting apart also
carries that variation.

Cause
-----

Pin access failed on all 1,216 SRAM pins at the first global route. The
pins are 24 nm stubs on M4, and the banks stood at y = 1.08 um, which put
every pin centre half an M4 pitch off the tracks.

With the routed slice's views the placed top overflowed global routing
by 715 tracks, against 19 on the same flow with the earlier views from
the slice's placement. The pins of both views are the same. The routed
views carry the slice's own tree, so with ideal clocks at placement every
path out of a slice read about 240 ps tighter and every path into one
that much looser than once the top's tree balances them. Timing-driven
placement followed that picture, and the overflow gathered under the
slices' pin rows.

After the clock tree, the step's own repair on the global routes gave
6,300 to 6,500 buffers, most of them to nets in the south strip for
slew where no limit of sign-off's was broken, and took the overflow from
15 to 1,222 tracks before its reroutes brought it back to 138 to 159.

The overflow left sits at the mouths of the slices' dense pin rows (256
col_data pins in 57 um and 64 fac_data pins in 14 um), above output
banks 1 and 2, one or two tracks a gcell, mostly on M2.

Fix
---

* ``place_macros.tcl`` lifts each SRAM to the nearest place where its
  pins lie on M4 tracks, checks every pin, and keeps M5 off a strip along
  its pin edge so that the pins are entered on M4 (the slice flow's banks
  needed the same strip, run 008; it was not tried without at this
  level).
* ``post_floorplan.tcl`` gives the slices' clock pins -237.4 ps of ideal
  latency for placement, the mean of the slow view's shortest and longest
  clock tree path, and ``pre_cts.tcl`` takes it off.
* The step's own repair after global routing is left out. Its hook
  repairs timing alone, routes the repaired design again whole, and
  ``post_detail_route.tcl`` repairs hold and the slew and capacitance
  limits on extracted parasitics, with scan_en free there so that its
  tree is judged too.
* Global routing keeps 25% of M2 and M3 in reserve, as the platform does,
  and 15% of M4 to M7, which carry no cell pins here; the placer keeps
  the platform's reserves.

The global-route overflow of each step is listed below, summed from the
router's congestion reports by ``congestion.py``. The placement check is
the global route of ``congestion.tcl`` on the placed design.

=============================================  ===========  ============
Flow                                           Placement    Global route
                                                            after repair
=============================================  ===========  ============
Interim slice views                            19           --
Routed views                                   715          1,134
Slice clock pins set back                      16           159
Timing repair alone after global route         16           17
15% reserve on M4 to M7, routed again whole    16           3 to 8
=============================================  ===========  ============

The north margin, the west column and the channels had no overflow in
any of these runs. The final global route has 8 tracks of overflow on
8 gcells, 6 in the east half of the south strip and 2 in its west half,
all of them horizontal. The detailed router ended with no violation,
and the routed layout's timing from the flow's own reports is listed
below.

=================================  ==========  ==========
Figure                             SS          FF
=================================  ==========  ==========
Setup WNS                          15.8 ps     224.2 ps
Hold WNS                           37.4 ps     13.5 ps
Hold buffers                       6,280
Slew buffers after routing         1,859
=================================  ==========  ==========

The hold buffers are 9 from the tree, 5,081 on the global routes and
1,190 on extracted parasitics. In an earlier run of the same flow the
largest shares on the global routes went to the drain's registers, the
noise port and the neighbour paths of the scan chains. The slew buffers
come from the repair on extracted parasitics. Before scan_en was taken as
free there, sign-off found 36 of its test enables at up to 338 ps at the
slow corner against the 320 ps limit.

The picture below was drawn by ``flow/common/picture.tcl`` from the final
DEF, with rails and straps hidden.

.. image:: 013_top_route_base.png

What failed or is unchecked
---------------------------

The south strip's 8 tracks of global-route overflow miss the target of
none. Setup is met by 15.8 ps in the flow's reports, short of the 31 ps
that the raise will take. Metal fill was not inserted, since the platform
has no fill rules for it. Only fill cells fill the rows.
