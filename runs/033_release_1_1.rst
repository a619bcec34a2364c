.. ===========================================================================
.. 033_release_1_1.rst : release 1.1 signed off at both revisions
.. ===========================================================================

====================================
033 Release 1.1 at both revisions
====================================

Release 1.1 is release 1.0's design with the slice's revised supply pins
of record 032. Both levels were rebuilt with plain ``make``, which now
builds both revisions (commit 5bb4ab5): the base from its scripts and the
raised revision by each level's ECO round on the new routed base. The
sign-off command (1.6d) then ran whole on the four configurations in the
working build, with 8 threads for the flows.

Working build
-------------

The first whole runs passed every check but ``record``, which compared
their figures with release 1.0's in ``runs/signoff.csv`` (the top's cell
area, for example, is 3,602 um2 against 3,679). The figures were then
recorded anew with ``--record``, on runs of the checks that measure them,
and the raised top's whole run was made with ``--record`` once the first
one had been ended by the machine's out-of-memory killer, with five other
runs beside it. That run passed every check but ``levels``, which read the
raised slice's first run, failed on ``record``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cfe_slice: build/signoff/cfe_slice-eco/report.json says FAIL
    SIGNOFF FAIL cfe_top-eco (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record

The figures of the four runs are listed below.

=====================================  ==================  ==================
Figure                                 Base                Raised
=====================================  ==================  ==================
Slice setup at SS / hold at FF         +68.3 / +10.1 ps    +37.4 / +10.1 ps
Top setup at SS / hold at FF           +34.8 / +12.4 ps    +16.3 / +12.4 ps
Slice power / static drop, worse rail  74.3 mW / 0.48%     75.8 mW / 0.49%
Top power / static drop, worse rail    370.7 mW / 1.19%    378.2 mW / 1.22%
Changed cells of the ECO round         --                  slice 0.020%,
                                                           top 0.52%
Throughput of the workload             98.3 per us         101.38 per us
=====================================  ==================  ==================

Release 1.0 read +46.8 and +19.5 ps of setup at the top. The top's
synthesis reads the slice's timing views, and with the new slice it gave
11,863 cells where it gave 11,999, and a different placement. The raised
top's round added 131 hold buffers, padding ends that met hold narrowly,
where release 1.0's changed 20 cells (``eco/README.rst``).

Every own check of ``make signoff`` passed on the working build: the
placement checks of both levels, both ECO rounds' shares, flat timing of
both revisions (+43.03 ps setup at SS and +10.06 ps hold at FF at the
base, +12.21 and +10.11 ps raised), the distributed drop of both revisions
(1.086% and 1.087% on VDD, 1.039% and 1.040% on VSS, at the top's SRAMs),
scan shift through the slice's 12 chains and the top's 56, the four-state
reset runs, and the invariants with each checker failing on its broken
copy. The top's chains 48 to 54 hold 755 to 759 flops and chain 55 89.

Clean checkout
--------------

A fresh clone of commit 9137058, with an empty build folder and only PATH,
HOME (an empty folder), FLOW_HOME, PDK_ROOT and PYTHON_EXE set, ran ``make
signoff``, ``make handoff`` and ``make pictures`` in turn, pinned to 8 of
the machine's 15 cores.

=====================  =======  ====
Command                Time     Exit
=====================  =======  ====
``make signoff``       6,029 s  0
``make handoff``       230 s    0
``make pictures``      6 s      0
=====================  =======  ====

``make signoff`` built both revisions with plain ``make`` and ran the
sign-off command on the four configurations::

    SIGNOFF PASS cfe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfe_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS cfe_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfe_top-eco: 31 passed; not applicable: lock, antenna, faults

``lock`` was not applicable in the clone, which has no specification
limits beside it; the working build's runs passed it. The figures equal
the working build's in the table above, and every own check passed again
with the same figures. The final netlists and DEFs of both levels and
both revisions equal the working build's byte for byte (SHA-256 prefixes
of ``final.v``: slice 3b687384d4aad6fb, top 923dcdc3c61a194d, slice ECO
7f6f673ecb95338c, top ECO 6d8defcdb89bef9e), and so do the GDS files
(``flow/common/gds_hash.py``).

Release bars
------------

``make release`` applied the release bars to the four configurations of
the working build, whose layouts are those of the clone::

    SIGNOFF PASS cfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS cfe_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cfe_top-eco: 32 passed; not applicable: antenna, faults

It took 6,251 s on 7 cores beside the DRC runs. Every check passed at
every level of both revisions, the mutants check of the release bars and
the lock check included. The clean checkout then ran ``make release``
too, in 4,794 s on 8 cores, with the same four verdicts (28, 30, 29 and
31 passed, ``lock`` not applicable there).

Hand-off
--------

``make handoff`` in the clone wrote the four hand-off folders, 272 MB for
each revision, each with a manifest that names commit 9137058, and
``sha256sum -c MANIFEST.sha256`` passed in each. ``make handoff-check``
passed for both revisions: inputs within 10.7 ps of sign-off, outputs
35.3 to 89.7 ps worse (within the check's 100 ps band, for the reason
given in the integration notes), and the mean clock arrivals within 3.6
ps.

Pictures
--------

``make pictures`` in the clone drew the two floorplans of the new
layouts. They equal ``runs/033_top_floorplan.png`` and
``runs/033_slice_floorplan.png``, drawn from the working build, pixel for
pixel.

DRC
---

One more seed ran on each level at each revision, each with ``signoff run
signoff/NAME.toml --only drc --seed 4`` and an output folder of its own,
and ``flow/common/drc_windows.py`` listed the windows of each run beside
the clone's sign-off run. The results are listed below.

==============  =======  =======  ================  ===================  =========
Configuration   Seed     Time     Windows, new      Verdict              Markers
==============  =======  =======  ================  ===================  =========
cfe_slice       none     --       38                PASS                 none
cfe_slice       4        328 s    38, 26 new        PASS                 none
cfe_slice_eco   none     --       38                PASS                 none
cfe_slice_eco   4        295 s    38, 26 new        PASS                 none
cfe_top         none     1,717 s  207               PASS                 none
cfe_top         4        2,088 s  207, 94 new       PASS                 none
cfe_top_eco     none     --       207               PASS                 none
cfe_top_eco     4        2,321 s  207, 94 new       PASS                 none
==============  =======  =======  ================  ===================  =========

The runs covered 64 of the slice's 187 windows and 301 of the top's 1,034
at each revision. No judged marker was found. Each top run noted about
198,000 markers of the 13 rules that stock blocks also break, which the
check does not judge. The seeds draw by seed and die alone, so seed 4
covered the same windows at both revisions.

Continuous integration
----------------------

A fresh clone of commit bcb5849, which adds the records and the README to
the release commit, ran ``.ci/run`` with an empty HOME on 7 cores beside
the clean checkout's release bars and exited 0 after 1,094 seconds.

What is unchecked
-----------------

The DRC deck never drew 123 of the slice's windows or 733 of the top's on
the release 1.1 layouts. The windows that release 1.0's seeds 1 to 3 drew
were checked only on release 1.0's layouts, whose slices had other M6
straps. The south strip keeps 4 tracks of global-route overflow (record
032). Power, drop and the paths into the SRAMs rest on the SRAMs'
typical-only views.
