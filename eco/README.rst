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

The table below gives each level's round at the raised period of 986.43
ps. Release 1.1's rounds ran on the base with the revised slice pins (run
033), release 1.2's on the base with the spare groups (run 037). The
sign-off command's count comes from its frozen check against the base's
final DEF, and the project's count from ``changed_cells.py``.

=========  =======  ==========================  ======================  =============  ===============================
Level      Release  Sign-off command's count    Project's count         Share (4% at   Sign-off at 986.43 ps
                                                                        most)
=========  =======  ==========================  ======================  =============  ===============================
cfe_slice  1.1      9 of 45,624 placed cells:   8 added, 1 resized      0.020%         SIGNOFF PASS (033)
                    8 added, 1 resized (033)    (033)
cfe_top    1.1      131 added (033)             131 added (033)         0.52%          SIGNOFF PASS (033)
cfe_slice  1.2      not measured: the DEF is    0 of 46,471 (037)       0.00%          every item passes but the
                    the base's, byte for byte                                          frozen check and its goal
                                                                                       (037)
cfe_top    1.2      not measured, as above      0 of 26,373 (037)       0.00%          every item passes but the
                                                                                       frozen check, its goal and
                                                                                       the slice's level (037)
=========  =======  ==========================  ======================  =============  ===============================

Release 1.1's rounds padded ends that met hold (review finding F1, run
034). The router's hold repair pads ends that meet hold by a few
picoseconds when its margin is zero or above, so the 131 buffers of the
top's round went to ends with positive slack at the fast corner on the
base's extracted parasitics. Both rounds now repair hold to 1 fs under
zero. On release 1.1's bases they then add 0 cells where they added 131
and 8, and on release 1.2's bases they change nothing: both bases meet
the raised period as they are. The raised databases of release 1.2 are
therefore byte for byte their bases, and the sign-off command's frozen
check stops on a start equal to the final layout. ``signoff/pending``
lists that, with ``changed_cells.py`` standing in (run 037).

Release 1.0's rounds changed 22 cells of the slice (0.049%) and 20 of the
top (0.078%) on release 1.0's bases (runs 020, 021 and 031).

7 Release 1.3
=============

Release 1.3 clears the input port's head-tag register (``head_tag_q``) on
the core reset (interface description, section 7.1), as a metal-only change
of release 1.2's routed top at both revisions (specification, section 16).
Release 1.2's RTL, testbench and scripts stay as they are, so make still
rebuilds release 1.2's databases from them, and ``eco/release_1_2.sha256``
holds their netlist, DEF and GDS hashes, written by ``make
release-1.2-hashes``. The change of RTL and testbench is
``head_tag_reset.patch``, applied to a copy. The files are listed below.

============================  ==============================================================
File                          Contents
============================  ==============================================================
``head_tag_reset.patch``      the RTL and testbench change, applied to a copy
``head_tag.mk``               the patched copy, its synthesis and equivalence, and the
                              head-tag check
``release_1_2.sha256``        the hashes of release 1.2's four databases (generated)
``head_tag_metal.tcl``        the metal change on one revision of release 1.2's top
``changed_paths.tcl``         one corner's slack at the changed endpoints
``held_wires.py``             the changed layout's wiring and cells against release 1.2's
``metal.mk``                  the release 1.2 check, the metal change of both revisions and
                              their equivalence
============================  ==============================================================

The targets write only under ``build/r13``.

==========================  ==============================================================
Target                      Result
==========================  ==============================================================
``release-1.2-check``       release 1.2's four databases rebuilt and compared with
                            ``release_1_2.sha256``; every metal change waits for it
``r13-source``              ``rtl``, ``sram``, ``tb`` and ``tests/cases`` copied into
                            ``build/r13/src`` and patched there. Every hunk must match its
                            context exactly.
``r13-synth``               the patched top synthesized as the top's own synthesis does
                            (same call, settings, slice views and constraints) into
                            ``build/r13/synth``, so that its registers keep release 1.2's
                            names
``r13-equivalence``         that netlist proved equal to the patched RTL, as the raised
                            top is (section 5)
``top-metal``,              the change on the base and the raised revision: the spares
``top-metal-raised``        connected, the changed nets routed with every other net's wiring
                            held fixed, the final report and GDS merge, the wiring check
                            and the changed paths' slack before and after
``metal-equivalence``       each changed netlist proved equal to the patched RTL
``spare-check-r13``         each revision's spares against release 1.2's, the used ones
                            named
``r13-head-tag``            the head-tag check on release 1.2's RTL and on the patched
                            copy (testbench description, section 6)
``ci-r13``                  the patched copy's lock, design and bench sign-off checks, then
                            ``r13-head-tag``
==========================  ==============================================================

The metal script finds the register's flops, their clock gates and the
core reset's buffer tree by query. The flops sit behind three clock gates
that clock nothing else, so each flop's D gets an AND2 with the inverted
core reset and the gates' shared enable an OR2 with the core reset. The
flops with the least setup slack choose first, each the free AND2 that adds
the least wire between its data's driver and the flop. Every net but the
changed ones has its wiring marked fixed while the router runs, since the
router moves the jogs of neighbouring nets under dont_touch (run 036).

Three sign-off configurations judge release 1.3's top. All name the
patched copy's design description and the patched RTL's synthesized
netlist, so equivalence and the RTL check judge the new function.

==================================  =========================================  ===========================================
Configuration                       Layout and frozen start                    Frozen and goals
==================================  =========================================  ===========================================
``cfe_top_r13.toml``                base at 1,017.25 ps, against release       base layers, pins, pin order, outline,
                                    1.2's base top                             clock tree; period and drop goals
``cfe_top_r13_eco.toml``            raised at 986.43 ps, against release       base layers, pins, outline; period goal
                                    1.2's raised top
``cfe_top_r13_eco_share.toml``      raised at 986.43 ps, against release       ports, logic, clock tree, pins, pin
                                    1.3's base top                             order, outline; period and 4% goals
==================================  =========================================  ===========================================

The slices are release 1.2's in both revisions.
