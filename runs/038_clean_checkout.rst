.. ===========================================================================
.. 038_clean_checkout.rst : releases 1.2 and 1.3 from a clean checkout
.. ===========================================================================

==============================================
038 Releases 1.2 and 1.3 from a clean checkout
==============================================

Commit 12c3e4d, which names releases 1.2 and 1.3, was cloned into a new
folder with an empty build folder and the locked limits beside it, and
judged with the installed sign-off command (version 1.6d), whose help on
closing a layout was revised since it was last read here. The steps
below ran one after another in that clone.

=============================  =====================  ========  ====================================
Step                           Started (UTC)          Time      Result
=============================  =====================  ========  ====================================
``make signoff``               2026-12-24 20:47       3 h 22 m  exit 0; verdicts below
``make handoff`` (1.3)         2026-12-25 00:09       318 s     exit 0; both comparisons PASS
``make handoff-check`` (1.3)   2026-12-25 00:14       6 s       exit 0
``make handoff`` (1.2)         2026-12-25 00:14       346 s     exit 0; both comparisons PASS
``make handoff-check`` (1.2)   2026-12-25 00:20       6 s       exit 0
``make pictures``              2026-12-25 00:20       11 s      exit 0
=============================  =====================  ========  ====================================

``make release`` ran in a second clean clone of the same commit, after
``make all`` there (873 s, which again printed that release 1.2 was
rebuilt identical to its record), so that it could run beside the first
clone's own checks; see `Release bars`_.

Rebuild
-------

``make signoff`` first builds ``all``: release 1.2's four databases from
``rtl/`` and the scripts, their comparison with
``eco/release_1_2.sha256``, and release 1.3's synthesis, equivalence and
metal change on both revisions. The build took 12 minutes and printed::

    release 1.2 rebuilt identical to its record: 12 files

Plain ``make`` at this commit does not build the release: the makefile of
the scan and reset checks, included ahead of ``all``, made its cell list
the default goal, so in the second clone plain ``make`` ended after one
second having built nothing of the design. Record 037's "plain ``make``"
on a clean clone of commit 4cfd29e was in fact ``make all``, as its log
shows. Commit ad033c3 sets the default goal to ``all``; releases 1.2 and
1.3 are built at 12c3e4d with ``make all`` or ``make signoff``.

Verdicts
--------

One whole sign-off run of each configuration, in three waves as
``make signoff`` runs them (two slices, then three tops, then two):

=========================  ===========  =====================================================
Configuration              Verdict      Items
=========================  ===========  =====================================================
cfe_slice (1.2 base)       PASS         29 passed
cfe_slice-eco (1.2)        OPEN         28 passed; frozen and goals open under ``tool:`` rows
cfe_top (1.2 base)         PASS         31 passed
cfe_top-eco (1.2)          OPEN         29 passed; frozen and goals open under ``tool:``
                                        rows, levels open on the raised slice's OPEN
cfe_top-r13 (1.3 base)     PASS         32 passed; frozen: 0 cells added, removed, resized
                                        or moved, 43 nets rerouted
cfe_top-r13-eco (1.3)      OPEN         31 passed; frozen 0 cell changes, 43 nets rerouted
                                        against release 1.2's raised top; levels open on the
                                        raised slice's OPEN
cfe_top-r13-eco-share      OPEN         31 passed; 0 cell changes, 14 nets rerouted against
                                        release 1.3's base; levels open on the raised slice's
                                        OPEN
=========================  ===========  =====================================================

Each run also passed ``lock`` and ``record``: every main figure lies
within 2% of ``runs/signoff.csv``, which run 037 wrote from the working
build. The figures equal run 037's:

=======================================  ================  ================
Figure                                   1.2               1.3
=======================================  ================  ================
Slice setup / hold, base (ps)            +64.6 / +8.9      as 1.2
Slice setup / hold, raised (ps)          +33.8 / +8.9      as 1.2
Top setup / hold, base (ps)              +36.6 / +10.1     +32.5 / +10.1
Top setup / hold, raised (ps)            +21.1 / +10.1     +13.3 / +10.1
Slice power, base / raised (mW)          74.23 / 75.77     as 1.2
Top power with slices, base / raised     370.35 / 377.92   370.35 / 377.92
Slice drop, base / raised                0.47% / 0.48%     as 1.2
Top drop, base / raised                  1.19% / 1.21%     1.19% / 1.21%
Slice mutants caught, all / control      93% / 85%         as 1.2
Top mutants caught, all / control        90% / 90%         90% / 90%
=======================================  ================  ================

Setup is at SS and hold at FF. The raised slice reads 80% of control
mutants where the base reads 85%; both draws are the sign-off command's,
and both pass.

Tool rows tried again
---------------------

Every ``tool:`` row was tried again under the revised help. ``signoff run --only frozen`` on both raised
configurations of release 1.2, each with its own ``--out``, stopped as
before::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

Both raised DEFs are byte for byte their bases (MD5 ``4caa6d1a...`` for
the slice, ``8c2e2ab9...`` for the top), since the raise changes no cell
(record 034). The rows stay, with
``eco/changed_cells.py`` standing in; the design was not changed to make
the DEFs differ.

The revised help also says that a block's timing views must be written in
a session a corner. ``flow/common/write_views.tcl`` and
``flow/cfe_top/slice_view.tcl`` already write one corner a session, with
only that corner's libraries read, and the final views leave out the
SDC's driving cell, as the help asks. It says as well that a fixed wire
type does not hold other wires during an ECO route. For this change it
did: ``eco/held_wires.py`` finds every other net's wiring unchanged, and
the sign-off command's frozen check counts 43 rerouted nets, the 43 that
the metal script changed.

Own checks
----------

The project's checks, run by ``make signoff`` after the waves, all
passed: placement and floorplan checks, both ECO shares (0.00%), the
distributed drop check (1.087% VDD, 1.040% VSS at both revisions), scan
shift of both levels and of release 1.3's top (12 and 56 chains), the
four-state reset runs of both releases, the invariants and their broken
copies, the spare checks of both releases (71 slice groups and 77 top
groups; 17 spares used by release 1.3, the rest tied and open) and their
broken copies, the head-tag check (2,752 of 2,752 checks failed on
release 1.2's RTL and 12 with the rst_n clear; none failed on the patched
copy in the head-tag, resets, reset-phase and shortest-reset tests) and
flat timing:

=============================  ===================  ==================
Flat timing between registers  Setup at SS (ps)     Hold at FF (ps)
=============================  ===================  ==================
1.2 base                       +61.0                +10.0
1.2 raised                     +30.2                +10.0
1.3 base                       +61.0                +10.0
1.3 raised                     +30.2                +10.0
=============================  ===================  ==================

Flat timing also prints the paths from and to the ports, which sign-off
judges with its port budgets and the flat check does not. Its table shows
FF hold of -1.58 ps on two input ports at release 1.2 and -2.03 ps on
three at release 1.3 (``est_data`` into the input port's entry registers,
against the latency of one slice flop as the input's reference). Sign-off
passed every port at both releases. The two checks' port models differ,
and that was not reconciled here; it is listed in the README.

Hand-off
--------

``make handoff`` wrote release 1.3's views of both levels at both
revisions, and ``make handoff HANDOFF_RELEASE=1.2`` release 1.2's; each
check read the views back from their folder alone and compared the top's
ports with the sign-off run of its layout. All four comparisons passed:

=========================  ===============  ================  ===============
Hand-off                   Inputs (ps)      Outputs (ps)      Arrivals (ps)
=========================  ===============  ================  ===============
1.2 base and raised        +1.0 to +12.0    -84.3 to -39.0    -6.0 to -0.6
1.3 base                   -1.0 to +11.9    -86.0 to -38.2    -6.1 to -0.6
1.3 raised                 -0.8 to +11.7    -86.0 to -38.2    -6.1 to -0.6
=========================  ===============  ================  ===============

A difference is the hand-off's slack less sign-off's. Inputs must lie
within 15 ps, and outputs may read up to 100 ps worse, since the SDC's
numbers cannot carry sign-off's credit for a shared clock tree (README,
open items).

Release bars
------------

``make release`` applies the release bars, under which nothing may be
open, to every configuration. It ran in the second clone from 23:15 to
01:36 and exited with failure (make's status 2), as the ``tool:`` rows
made certain:

=========================  =========  =================================================
Configuration              Verdict    Items
=========================  =========  =================================================
cfe_slice                  PASS       29 passed
cfe_slice-eco              FAIL       28 passed; frozen and goals, the ``tool:`` rows
cfe_top                    PASS       31 passed
cfe_top-eco                FAIL       29 passed; frozen and goals, the ``tool:`` rows, and
                                      levels, on the raised slice's FAIL (run again alone)
cfe_top-r13                PASS       32 passed
cfe_top-r13-eco            FAIL       31 passed; levels, on the raised slice's FAIL
cfe_top-r13-eco-share      FAIL       31 passed; levels, on the raised slice's FAIL
=========================  =========  =================================================

Release 1.2's base slice and base top and release 1.3's base top pass the
release bars; no raised configuration does.

The first start of ``make release`` was stopped by hand after six minutes,
because its three top runs would have met the first clone's last two top
runs in memory; it was started again once those ended. Even so, the
out-of-memory killer ended the cfe_top-eco run at about 23:53 (a 7.6 GB
process), while the first clone's flat timing ran beside the three top
runs; that configuration was run again alone with the same options.

DRC
---

Each sign-off run above drew its own windows and found no judged
marker; the slice's 38 are those of run 037 (``flow/common/drc_windows.py``
on both runs' folders). Extra seeds, each with its own ``--out``, ran on
the working build, whose layouts have the hashes of this clone's:

- The top, seed 2, at release 1.2's base (which is also its raised
  revision, byte for byte), release 1.3's base and release 1.3's raised
  revision: 207 of 1,034 windows each, 85 of them not drawn by the
  sign-off runs, so 292 windows at each revision; no judged marker. Each
  took 44 to 45 minutes on four cores.
- The slice's base: seeds 15 to 25, after seeds 4 to 14 of run
  037, raised the windows drawn from 147 to 158 of 187. Late
  seeds added none to three windows each (seeds 22 to 25 together one).
  The 29 windows left lie over the SRAMs (the landing banks at the west
  edge and at x = 28 um, the factor banks at the south-east) and along
  the die's west and north edges, which the draws seldom pick. Each seed
  took 465 to 618 s on three cores. No judged marker.

Continuous integration
----------------------

``.ci/run``, with an empty HOME and no limits beside the clone, passed on a
fresh clone of commit ad033c3 in 1,459 s.

Not done
--------

- The raised configurations of both releases are not signed off (tool
  rows above), so the releases' condition that every configuration says
  SIGNOFF PASS is not met.
- 29 slice windows and 742 top windows a revision were never drawn.
