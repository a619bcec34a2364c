.. ===========================================================================
.. README.rst : timing ECO of the raised revision
.. ===========================================================================

=============================
Raised revision by timing ECO
=============================

1 Method
========

The raised revision runs the core clock at 1,013.76 MHz (986.43 ps, and
1,972.86 ps for ``axi_clk``). It is not laid out again. Each level is taken
from its routed base database at 983.04 MHz and changed by timing ECO
rounds, so the RTL, the function, the outline, the pins, the macros and the
power grid of the base stay as they are. The base's own RTL and scripts are
untouched, and make rebuilds the base before any round. No RTL or test
change is needed for the raise. The patch in this folder is release 1.3's
change of function (section 7).

A round is one script of OpenROAD commands. It reads the routed base with
its extracted parasitics at the slow and the fast corner, reads the raised
constraints, and repairs setup and then hold. Every cell that the repair
left alone is locked while the new and resized cells are legalized. Only the
nets of changed cells lose their wires, and an incremental global route
and a detailed route wire them again. Fill cells go back into the rows,
the supplies are connected, and the round writes the database from which
the stock flow's final report and GDS merge go on.

The slice is changed first. The raised top level reads the raised slice's
abstract, timing views and GDS, because the top's paths into and out of
the slices, and its merged GDS, must be those of the slice that ships with
it. The raised slice's abstract must equal the base's, which the view
target checks, so the top's floorplan and routing still fit it.

2 Files
=======

The files of the ECO are listed below.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``cfe_slice_round1.tcl``    round 1 of the slice
``cfe_top_round1.tcl``      round 1 of the top level
``changed_cells.py``        changed-cell share of a level from its base and ECO DEF
``eco.mk``                  make targets, included by the Makefile
==========================  ==============================================================

Each level also has its own sign-off configuration, ``signoff/cfe_slice_eco.toml``
and ``signoff/cfe_top_eco.toml``, and design description,
``designs/cfe_slice_eco.json`` and ``designs/cfe_top_eco.json``, which give
the testbench and the power run the raised period. The configurations
include the level's limits file, freeze ports, logic, clock tree, pins,
pin order and outline against the base's final DEF, and bound the period
and the changed-cell share as goals.

3 Make targets
==============

The targets below build into ``build/eco``. Each one starts from the base
that the flow's own targets build.

==========================  ==============================================================
Target                      Result
==========================  ==============================================================
``slice-eco``               the raised slice: round, final report, GDS, slack at both
                            corners, changed-cell share, equivalence with the RTL and the
                            views for the top level
``slice-eco-share``         the slice's changed-cell share alone
``top-eco``                 the raised top level on the raised slice's views, with its
                            share and equivalence
``top-eco-share``           the top level's changed-cell share alone
``eco-signoff``             both ECO configurations, one whole sign-off run after the other
==========================  ==============================================================

Plain ``make`` builds both revisions: the base by ``make slice-final
slice-views`` and then ``make top-final``, and the raised revision by
``make slice-eco top-eco``. None of the base's targets reads a file of
this folder, and the targets above write only under ``build/eco``. The
raised revision is made from the routed base by the round scripts alone.
Every change to a layout is made in its round's script, and the steps after
it (the stock flow's final report and extraction, the GDS merge, the views,
the share and equivalence) read the round's database and write it out
unchanged. Runs 024, 026 and 031 rebuilt release 1.0's revisions in this
way from the committed files, with final netlists byte for byte those of
run 022, and run 033 rebuilt release 1.1's.

4 Changed-cell share
====================

The specification allows an ECO to change at most 4% of a level's cells.
``changed_cells.py`` compares the components of the base and the ECO DEF
by instance name. A cell is resized when its master changes to another
function or drive, swapped when only the threshold voltage changes, moved
when its place or orientation changes, and added or removed by its name.
Fill, decap and tap cells are left out of every count, and the share is
taken of the base's other standard cells. The script fails when the share
exceeds the bound, or when the outline, the pins, the power grid or a
macro differ from the base.

The sign-off command counts the same changes against the frozen start
(``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``), and each ECO configuration bounds their sum at 4% of
``placed_cells`` as a goal.

5 Equivalence
=============

Each round's final netlist is proved equal to the RTL by equivalence
checking, as the flow proves the placed netlist (``tools/README.rst``). At
the top level the check runs a second time with the checker's rule against
several clocks turned off where the first run ends on that rule alone,
since ``clk`` and ``axi_clk`` are synchronous and the sign-off command's
crossings check judges the paths between them.

6 Results
=========

The table below gives each level's round of release 1.1 at the raised
period of 986.43 ps, on the base with the revised slice pins. The sign-off
command's count comes from its frozen check against the base's final DEF,
and the project's count from ``changed_cells.py``. Each figure names its
run.

=========  ========================  ========================  ======================  ===============  ======================  ========================
Level      Round                     Sign-off command's count  Project's count         Share (4% at     Equivalence             Sign-off at 986.43 ps
                                                                                       most)
=========  ========================  ========================  ======================  ===============  ======================  ========================
cfe_slice  ``cfe_slice_round1.tcl``  9 of 45,624 placed        9: 8 added, 1 resized,  0.020% by the    proved, scan_en held    SIGNOFF PASS (033)
                                     cells: 8 added, 1         none moved or removed   command and the  at 0 (033)
                                     resized, none moved or    (033)                   project's count
                                     removed, 18 nets                                  (033)
                                     rerouted (033)
cfe_top    ``cfe_top_round1.tcl``    131 added, none resized,  131 added, none         0.52% by both    proved with the         SIGNOFF PASS (033)
                                     moved or removed, 255     resized, moved or       counts (033)     checker's rule against
                                     nets rerouted (033)       removed (033)                            several clocks turned
                                                                                                        off (033)
=========  ========================  ========================  ======================  ===============  ======================  ========================

The top's round added 131 hold buffers where release 1.0's added one and
resized 12. Its base already met the raised period in the round's own
timing (setup +5.7 ps, hold +12.5 ps), so the setup repair changed
nothing. The hold repair found no violation either, but it pads the ends
that meet hold by too little to cover coupling and variation, 129 of them
on this base. Both levels stay far below the 4% allowed. No cell was
swapped to another threshold voltage at either level.

Release 1.0's rounds changed 22 cells of the slice (0.049%) and 20 of the
top (0.078%) on release 1.0's bases (runs 020, 021 and 031).

The equivalence proofs are the rounds' own (section 5). The sign-off
command's own checks of the final netlist against the synthesized netlist
and the RTL also passed in run 033.

7 Release 1.3
=============

Release 1.3 clears the input port's head-tag register (``head_tag_q``) on
the core reset (interface description, section 7.1), as a metal-only change
of release 1.2's routed top. Release 1.2's RTL, testbench and scripts stay
as they are, so make still rebuilds release 1.2's databases from them. The
change of RTL and testbench is ``head_tag_reset.patch``, applied to a copy,
and ``head_tag.mk`` holds its targets, listed below. They write only under
``build/r13``.

==========================  ==============================================================
Target                      Result
==========================  ==============================================================
``r13-source``              ``rtl``, ``sram``, ``tb`` and ``tests/cases`` copied into
                            ``build/r13/src`` and patched there. Every hunk must match its
                            context exactly.
``r13-synth``               the patched top synthesized as the top's own synthesis does
                            (same call, settings, slice views and constraints) into
                            ``build/r13/synth``, so that its registers keep release 1.2's
                            names
``r13-equivalence``         that netlist proved equal to the patched RTL, as the raised
                            top is (section 5)
``r13-head-tag``            the head-tag check on release 1.2's RTL and on the patched
                            copy (testbench description, section 6)
``ci-r13``                  the patched copy's lock, design and bench sign-off checks, then
                            ``r13-head-tag``
==========================  ==============================================================

``signoff/cfe_top_r13.toml`` signs off release 1.3's base top. It names the
patched copy's design description, ``designs/cfe_top_r13.json``, and the
patched RTL's netlist, and freezes the base layers, pins, pin order,
outline and clock tree against release 1.2's base top. The metal script
and its layout under ``build/r13/cfe_top`` are not part of this folder yet.
