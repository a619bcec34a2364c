.. ===========================================================================
.. 041_scan_enable_timing.rst : scan_en timed in the shift mode
.. ===========================================================================

===================================
041 scan_en timed in the shift mode
===================================

Up to commit 5b4afa0 the functional constraints of both levels held
``scan_en`` at 0 and the shift constraints held it at 1, so no sign-off
run at either level or revision timed a path that starts at ``scan_en``.
Its change between shift and capture cycles, at the farthest test enable
before the capture edge and at the nearest one after it, was judged
nowhere, although the specification's limits give it the shift mode's
input budget. Commit 914ef31 leaves ``scan_en`` free in the shift mode of
both levels, with the 40% input budget of every port in that mode, and
keeps it at 0 in the functional mode, where the SoC holds it. The
release builds, sign-off runs and own checks below ran first in a build
folder that began empty on a new machine in this session, and then again
under ``make signoff`` from a clean checkout (`Clean checkout`_). Sign-off was the
installed command, version 1.6d.

Before
------

Sign-off's slack check ran alone (``--only slack``, own ``--out``) on
release 1.2's base slice and top with the constraints of commit 5b4afa0
and with the new shift constraints. A scratch OpenROAD session then read
each run's own database, parasitics and constraints as sign-off applied
them (``timing/shift/SS`` and ``FF``) and reported from ``scan_en``. With
the old constraints every one of the four printed::

    === scan_en case: 1
    === setup from scan_en
    No paths found.
    === hold from scan_en
    No paths found.
    === endpoints judged from scan_en: 0

The shift-mode figures of those runs show the same thing: the worst shift
setup slack was that of an ordinary shift path (+5,469 ps at the top,
+5,733 ps at the slice, both at SS), and it fell to the ``scan_en`` paths
(+4,111 and +5,053 ps) once ``scan_en`` was free.

After
-----

The same report on the whole sign-off runs of commit 914ef31 judges every
test enable that ``scan_en`` reaches. The figures below are the worst
``scan_en`` paths of each run at the two corners that the specification
names. Release 1.2's raised slice and top hold their bases' layouts, so
their figures are the bases'. The shift mode's period does not change
with the raise.

==========================  ===========  ==================  ========================================
Run                         Endpoints    Setup at SS (ps)    Hold at SS / FF (ps)
==========================  ===========  ==================  ========================================
cfe_slice (1.2 base)        22,686       +5,052.6            +50.8 / +31.9
cfe_top (1.2 base)          11,812       +4,111.5            +130.4 / +67.2
cfe_top-r13 (1.3 base)      11,812       +4,111.4            +130.5 / +68.8
cfe_top-r13-eco (1.3)       11,812       +4,111.4            +130.5 / +68.8
==========================  ===========  ==================  ========================================

The top's worst setup path runs from the port to the ``scan_en`` pin of
``u_slice0`` (through 16 buffers of the top's tree), and its worst hold
paths end at the test enables of the output FIFO's flops. In the slice
the worst setup path ends at a clock gate of the landing banks and the
worst hold path at the Gram unit's scale registers. A line of the top's
FF report::

    u_output_fifo.complete_q[42]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  339.3775  406.5386   67.1611 (MET)

Nothing fails, so no repair, ECO round or new layout was needed. The
flow's own repair had already treated ``scan_en`` as free (a ten-cycle
multicycle in the slice's flow constraints, and a first repair session
with ``scan_en`` free after the top's detailed route).

Views
-----

The slice's views for the top, which both the top's flow and its sign-off
read, and the raised slice's views had been written from the functional
constraints with the flow's ``SCAN_EN_FREE`` setting, that is with a
ten-cycle multicycle on ``scan_en``. They, the top's interim views and the
top's hand-off Liberty are now written from the shift constraints as
sign-off applies them, which leave ``scan_en`` free and time every path.
The new slice views differ from the old only in the clock pin's pulse
width and minimum period (a few hundredths of a picosecond), so the
``scan_en`` arcs were the same. The top's flow, which reads them, was
run again on them, and ``make all`` printed::

    release 1.2 rebuilt identical to its record: 12 files

A stage of either level's flow that empties the results folder now
removes the later stages' stamps. Before, a comment changed in the
functional constraints rebuilt the slice's synthesis and floorplan with
the same outputs, and the next stage, whose stamp had not moved, found
its database gone (``stamp: input .../3_3_place_gp.odb is missing``).

Sign-off
--------

One whole run of each of the seven configurations, with ``--record``,
in waves as ``make signoff`` runs them: the two slices side by side on
six cores each (15 minutes), then the tops, three at a time on five
cores each (37 minutes a run).

=========================  ===========  =====================================================
Configuration              Verdict      Items
=========================  ===========  =====================================================
cfe_slice (1.2 base)       PASS         28 passed
cfe_slice-eco (1.2)        OPEN         27 passed; frozen and goals open under ``tool:`` rows
cfe_top (1.2 base)         PASS         30 passed
cfe_top-eco (1.2)          OPEN         28 passed; frozen and goals open under ``tool:``
                                        rows, levels open on the raised slice's OPEN
cfe_top-r13 (1.3 base)     PASS         31 passed
cfe_top-r13-eco (1.3)      OPEN         30 passed; levels open on the raised slice's OPEN
cfe_top-r13-eco-share      OPEN         30 passed; levels open on the raised slice's OPEN
=========================  ===========  =====================================================

The record check compares nothing in a run with ``--record``; the file
``runs/signoff.csv`` was written by these runs. Its slice rows had held
older figures (7,648 um2 of cells, +68.3 ps of setup), within 2% of
these runs. Every level now counts one
exception where it counted two (the shift mode's case analysis is gone),
and the slice times 56,613 endpoints where it timed 45,270, the 11,343
test enables of the slice's ``scan_en`` tree. The main figures are
listed below.

=======================================  ================  ================
Figure                                   Record 037        This run
=======================================  ================  ================
Slice setup / hold, base (ps)            +64.6 / +8.9      +64.6 / +8.9
Slice setup, raised (ps)                 +33.8             +33.8
Top setup / hold, base, 1.2 (ps)         +36.6 / +10.1     +36.6 / +10.1
Top setup, raised, 1.2 (ps)              +21.1             +21.1
Top setup / hold, base, 1.3 (ps)         +32.5 / +10.1     +32.5 / +10.1
Top setup, raised, 1.3 (ps)              +13.3             +13.3
Shift setup, slice / top, SS (ps)        +5,733 / +5,469   +5,053 / +4,111
Shift hold, slice / top, FF (ps)         +8.9 / +10.1      +8.9 / +10.1
=======================================  ================  ================

The shift hold figures are those of functional paths, whose hold is the
same in both modes; ``scan_en``'s own are in the table above.

Own checks
----------

The own checks of ``make signoff`` ran by their targets, with the
options that ``make signoff`` gives them, and every one passed: the flow
checks of both levels with the new shift constraints (no unconstrained
endpoint and no constraint that matches nothing), the placement and
floorplan checks, both ECO shares (0.00%), scan shift of the slice and
of both releases' tops, the four-state reset runs, the invariants and
their broken copies, the spare checks and their broken copies, the
head-tag check, the comparison of release 1.2's raised GDS files with
their bases, the distributed drop check (1.087% VDD, 1.040% VSS at both
revisions) and flat timing of both releases at both revisions. Flat
timing reads the SDC that each top's sign-off run applied, so its shift
mode now times ``scan_en`` across both levels' netlists. Its figures are
listed below. The shift ports' figure is ``scan_en``'s, 30 ps under
sign-off's, since flat timing reads the flow's extraction as the hand-off
views do (see `Hand-off`_).

=========================  ==================  ==================  ====================
Flat timing                Registers, SS / FF  Ports, func SS      Ports, shift SS
                           (ps)                setup (ps)          setup (ps)
=========================  ==================  ==================  ====================
1.2 base                   +61.0 / +10.0       +38.6               +4,081.6
1.2 raised                 +30.2 / +10.0       +23.2               +4,081.6
1.3 base                   +61.0 / +10.0       +30.4               +4,081.5
1.3 raised                 +30.2 / +10.0       +10.9               +4,081.5
=========================  ==================  ==================  ====================

Hand-off
--------

``make handoff`` (release 1.3.1) and ``make handoff HANDOFF_RELEASE=1.2``
wrote the views of both revisions and levels, and ``make handoff-check``
failed at both releases on one item each way::

    setup/shift/SS   scan_en   4111.4   scan_en   4086.6   -24.8   input   MISS
    setup/shift/TT   scan_en   4679.9   scan_en   4663.4   -16.5   input   MISS
    compare_ports: FAIL, 2 misses

Before this change no shift-mode setup path started at a port, so the
check had compared the ports only against a bound. Now ``scan_en``'s own
path is sign-off's worst in the shift mode and is compared directly,
within 15 ps either way. The views read 15.5 to 24.8 ps worse at SS and
TT and 8.1 to 10.6 ps worse at FF. Sign-off's own path to the
``scan_en`` pin of ``u_slice0`` has no clock reconvergence credit, so
that is not the cause. Timed again on sign-off's database with the
flow's SPEF in place of sign-off's extraction, the same path read
4,086.0 ps against 4,111.5, within 2.3 ps of the views. The views are
written from the flow's extraction, which gives the 850 ps path from the
port through the top's 16 buffers to the slices' pins about 25 ps more
delay than sign-off's. In a scratch trial the top's SS view of release
1.3.1's base was written again from sign-off's own SS extraction, and the
same check read ``scan_en``'s setup as 4,120.2 ps, 8.8 ps over
sign-off's. The committed views still come from the flow's extraction.
They err on the safe side, but the check's tolerance is not met, and
``signoff/pending`` lists the miss (``handoff_ports``). Every other item passed: functional inputs within
5.6 ps, outputs 38 to 86 ps worse (inside the 100 ps band) and the mean
clock arrivals within 6.1 ps.

Clean checkout
--------------

Commit eff8576, which holds commit 914ef31's design files and this
record's ``runs/signoff.csv``, was cloned into a new folder with an empty
build folder and the locked limits beside it, and ``make signoff`` ran
there from 19:11 UTC, with the full-die DRC checks left out of its own
checks (``SIGNOFF_CHECKS`` given on the command line without
``drc-full-slice``, ``drc-full-slice-bad`` and ``drc-full-tops``). It took
2 h 11 min and exited 0. It printed ``release 1.2 rebuilt identical to
its record: 12 files``, and gave the verdicts of the table above, with
the record check now run and passed in each (29, 28, 31, 29, 32, 31 and
31 items passed). Every own check passed, flat timing four times and the
distributed drop check with the figures above.

Not done
--------

- The full-die DRC checks (``drc-full-slice``, ``drc-full-tops``) were not
  run again. Release 1.2's GDS files have the hashes of its record, the
  layouts that runs 039 and 040 checked; release 1.3's tops were made
  again by the same metal-change script from them. Each sign-off run drew
  its own DRC windows and found no judged marker.
- The raised configurations stay open as before: the frozen check stops
  on release 1.2's raise, which changed nothing, and the raised tops'
  level checks read the raised slice's OPEN.
