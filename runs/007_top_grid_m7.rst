.. ===========================================================================
.. 007_top_grid_m7.rst : pitch of the top level's M7 straps
.. ===========================================================================

=============================
007 Top level, M7 strap pitch
=============================

The placed top of run 006, and the same top placed again with the new
straps, went through the static analysis of the layout tool at the
typical corner, fed at the committed feed points (every M7 strap, in rows
43.4 um apart). The second ran as ``make top-ir-estimate``, the first
through the same commands by hand before that target was written. Power is an assumption there: each SRAM at the
specification's 4 mW, each slice at 50 mW (and 80 mW as a check), the
top's cells from their Liberty at 20% input activity, 239 mW in all at
50 mW a slice. The same layout was also analyzed by OpenROAD's own
analyzer, which puts each macro's power on one node at its centre. Every
figure here is an estimate, against the top's 1.90%.

Cause
-----

With VDD and VSS straps 4.32 um apart, the layout tool read 0.83% of drop
and OpenROAD 2.61%, at the centre node of a slice, with 1.20% at the top's
own cells just south of the slices, where the feed rows are farthest
apart. Under OpenROAD's lumped model a slice's 71 mA enters the grid at
one point, which overstates its drop, but the cells' 1.20% does not rest
on that model, and the raised revision adds about 3% of power to a grid
that is frozen.

Fix
---

The M7 straps now stand 2.16 um apart, still 0.544 um wide, so that a
pair fills half of M7. Signals used under 1% of M7 in every global route
of the top (0.13% in the one below). The feed points grew from 535 to
1,070 a rail.

The estimates of VDD are listed below, at 50 mW a slice unless stated.

============================  ==========  ==========  ============  ============
Estimate                      Worst       Top cells   SRAMs         Slices
============================  ==========  ==========  ============  ============
4.32 um, layout tool          0.83%       0.81%       0.83%         0.57%
4.32 um, layout tool, 80 mW   0.92%       0.81%       0.83%         0.92%
4.32 um, OpenROAD             2.61%       1.20%       1.45%         2.61%
2.16 um, layout tool          0.58%       0.58%       0.56%         0.24%
2.16 um, layout tool, 80 mW   0.58%       0.58%       0.56%         0.39%
2.16 um, OpenROAD             1.76%       0.81%       1.10%         1.76%
2.16 um, OpenROAD, 80 mW      2.82%       1.14%       1.12%         2.82%
============================  ==========  ==========  ============  ============

At 2.16 um the layout tool read 0.63% on VSS. VSS was not analyzed at
4.32 um.

The placement after the change is listed below, at the slow corner with
ideal clocks and hold at the fast corner before the clock tree.

===================================  ==============  ==============
Figure                               M7 at 4.32 um   M7 at 2.16 um
===================================  ==============  ==============
Setup WNS / TNS                      146.1 / 0.0 ps  121.6 / 0.0 ps
Hold WNS (before the clock tree)     -14.6 ps        -11.1 ps
Global route overflow                503 tracks      4 tracks
Top cells placed                     2,857.6 um2     2,819.5 um2
SLVT share                           2.3%            1.6%
===================================  ==============  ==============

The worst setup path is now the functional timing of scan_out[48], whose
chain ends in the south strip, 357 ps from the flop to the pin on the
north edge against 479 ps allowed. The worst register path is
rst_n -> u_output_port.main_valid_q at 144.5 ps.

What is unchecked
-----------------

No run of the workload has given the slices' or the top's power, and
neither estimate is sign-off's analysis of a routed layout. The drop
inside the slices is theirs to judge.
