.. ===========================================================================
.. 040_full_drc_tops.rst : full-die DRC of every top layout
.. ===========================================================================

====================================
040 Full-die DRC of every top layout
====================================

The working build of releases 1.2 and 1.3 (commit 12c3e4d's layouts) was
checked with the full-die DRC of record 039 on the two top layouts that
it had not run, and release 1.2's raised GDS files were compared with
their bases. Sign-off was the installed command, version 1.6d. No layout,
netlist or constraint of either release changed.

CI of the last landing
----------------------

CI of commit 6bae8dd stopped after 588 s in the top's mutants check::

    ERROR mutants      0 of 1 items passed, 182 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))

At the start of this run the disk that holds the working build had 2.7 GB
free. The project's folders under ``/var/cache`` took 119 GB: two
clean-checkout builds of run 038 (49 GB), two CI clones (7 GB) and the
window clips of record 039's full-die runs (19 GB), beside the working
build. The two release builds, the older CI clone and the clips were
removed, which left 72 GB free. Whether CI shares that disk is not known
here. ``flow/common/drc_full.py`` now cuts each window just before its
run and removes the clip once the deck has finished on it, so that a
top's run holds at most three clips a job on disk instead of 18 GB.
After that change its counts on three slice windows (6,14, 0,0 and 3,3)
equalled record 039's, marker for marker.

``.ci/run`` was run on a fresh clone of commit 6bae8dd with an empty home
folder. A first start with a bare ``PATH`` reached the system Python,
which refuses pip as externally managed, and stopped at once, so the
script now takes the distribution's pytest package there. The second
start, with the machine's own ``PATH``, passed in 18 min 28 s.

Full-die DRC of the other tops
------------------------------

``make drc-full-top-r12`` and ``make drc-full-top-r13-base`` ran side by
side from 07:24 UTC, five windows at a time each, and each took 2 h 40
min. ``make drc-full-tops`` runs these two with ``drc-full-top`` under
``make signoff`` from this record on. Each summary printed::

    1034 of 1034 windows of 10 um run
    983690 markers in 14 rules, 983690 of them in the 14 rules that passing sign-off runs did not count
    PASS  no marker outside the stock rules

    1034 of 1034 windows of 10 um run
    983720 markers in 14 rules, 983720 of them in the 14 rules that passing sign-off runs did not count
    PASS  no marker outside the stock rules

The counts of the rules that differ between the three top layouts are
listed below, with record 039's run of release 1.3's raised top. All other
twelve rules gave the same count at every layout.

=============  ================  ===============  =================
Rule           1.2, both         1.3 base         1.3 raised (039)
               revisions
=============  ================  ===============  =================
M5.S.5         2,996             2,998            2,998
V5.M6.AUX.2    124,866           124,894          124,890
All 14 rules   983,690           983,720          983,716
=============  ================  ===============  =================

Raised layouts of release 1.2
-----------------------------

Release 1.2's raise changed no cell, and its raised DEFs are byte for byte
the bases'. The raised GDS files differ from the bases' in their bytes
(SHA-256 343f9804 against 6c94b98f for the slice, 21886c6f against
41e6dfab for the top). ``tests/drc/same_layout.py`` compares two GDS
files by cells, instances and shapes on each layer, and
``make drc-raised-same`` passed on both levels::

    build/eco/cfe_slice/final.gds: top cfe_slice, 248 cells, 34 layers, 468048 shapes
    PASS  same cells, instances and shapes
    build/eco/cfe_top/final.gds: top cfe_top, 329 cells, 38 layers, 848460 shapes
    PASS  same cells, instances and shapes

so the full-die runs of the bases cover the raised layouts. On the copy
with a 10 nm M3 bar (``make drc-raised-same-bad``) it failed with one
shape more on layer 30/0, and a copy with one M3 shape moved by one
database unit, written by a scratch script, failed as well.

Frozen check
------------

The raised configurations' frozen check was run again with its own
``--out`` each. ``cfe_slice-eco`` and ``cfe_top-eco`` stopped as in runs
037 to 039 ("frozen.start is the final layout itself", 4 s each), and
``cfe_top-r13-eco``, whose start is release 1.2's raised top, passed with
3 of 3 items in 42 s. The ``tool:`` rows stay.

Not run
-------

``make signoff``, ``make release`` and the hand-off were not run again,
since no file that they build from changed. ``make signoff`` from commit
e5e86b1 on runs the three top layouts' full-die DRC side by side and the
two layout comparisons, which ran here by their own targets in the same
build; a whole ``make signoff`` with them has not been run.
