.. ===========================================================================
.. 026_release_build.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================
026 One make from a clean checkout
=====================================

``make signoff`` was run in a fresh clone, with an empty build folder, an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR set,
to show that one command rebuilds every result from the committed files.

First attempt, commit 82e5403
-----------------------------

The first attempt stopped after 438 seconds. ``make signoff`` named the
slice, the top and the ECO rounds as prerequisites of one make, and the
top chooses between the routed slice's views and interim views from the
placed slice when make reads the makefiles (``TOP_SLICE_VIEWS`` in
``flow/cfe_top/cfe_top.mk``). In an empty folder the routed views did not
stand yet, so the top was built on the interim views::

    stage_report setup_wns_ps -1325.9 setup_tns_ps -1077279.1 hold_wns_ps -1198.5 hold_tns_ps -624624.5
    total overflow 16 tracks on 16 gcells
    stamp: input build/cfe_top/slice_views/cfe_slice.gds is missing

The earlier rebuilds (record 024) ran the slice and the top as two make
commands, and CI's top checks read the interim views without failing.
Commit 5380f6f builds the slice by a make of its own first, both under
``make signoff`` and in CI's top part.

Second attempt, commit 5380f6f
------------------------------

The second attempt rebuilt both levels and both ECO rounds, then ran the
sign-off command (version 1.6d) on the four configurations and the
project's own checks, in the order that ``make signoff`` gives. The
sign-off command's verdicts were those of record 024::

    SIGNOFF PASS cfe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cfe_top (not signed off): 28 passed; open: ir, goals; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS cfe_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cfe_top-eco (not signed off): 30 passed; open: ir; not applicable: lock, antenna, faults

``lock`` was not applicable because the clone had no specification limits
beside it to compare with; ``signoff lock`` in the working repository
passed (LOCK PASS). The raised top's ``record`` check compared its 21
figures with ``runs/signoff.csv`` and passed.

Every one of the project's own checks then passed: the placement checks
of both levels, both ECO rounds' changed-cell shares, flat timing of both
revisions (FLAT TIMING PASS), the distributed drop of both revisions
(1.091% on VDD, 1.042% on VSS), scan shift through the slice's 12 chains
and the top's 56, the five four-state reset runs, ``invariants`` (11
runs) and ``invariants-bad`` (each checker failed on its own broken
copy). ``make signoff`` exited 0 after 6,998 seconds, pinned to 8 of
the machine's 15 cores.

The final netlists of the second attempt are byte for byte those of
records 022 and 024 (SHA-256 prefixes): the top's ``final.v``
8426bc3852646e90, the slice views' netlist e8d7748d03d13fe5, the slice
ECO's ``final.v`` ef231e5a89581934 and the top ECO's ``final.v``
43451a07dd3f6992.

A fresh clone of commit 5380f6f also ran ``.ci/run`` with an empty HOME,
on 7 cores beside this run, and exited 0 after 1,050 seconds; its top
checks now read the routed slice's views.
