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
change is needed for the raise, so this folder holds no patch.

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
