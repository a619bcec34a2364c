.. ===========================================================================
.. 031_release_1_0.rst : release 1.0 from a clean checkout
.. ===========================================================================

=====================================
031 Release 1.0 from a clean checkout
=====================================

A fresh clone of commit 7fb71f1, with an empty build folder and only
PATH, HOME (an empty folder), FLOW_HOME, PDK_ROOT and PYTHON_EXE set,
ran ``make signoff``, ``make handoff`` and ``make pictures`` in turn,
pinned to 8 of the machine's 15 cores.

=====================  =======  ====
Command                Time     Exit
=====================  =======  ====
``make signoff``       6,489 s  0
``make handoff``       239 s    0
``make pictures``      6 s      0
=====================  =======  ====

Sign-off
--------

``make signoff`` rebuilt both levels and both ECO rounds, ran the sign-off
command (1.6d) on the four configurations and then every own check. The
verdicts were those of records 024 and 026::

    SIGNOFF PASS cfe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cfe_top (not signed off): 28 passed; open: ir, goals; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS cfe_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cfe_top-eco (not signed off): 30 passed; open: ir; not applicable: lock, antenna, faults

``lock`` was not applicable, because the clone had no specification
limits beside it (``there is no ../shared/lock``); in the working
repository ``signoff lock`` passed, and so did the lock check of every
release run of record 030. The sign-off figures were those of records 018
to 021, listed below.

=====================================  ==================  ==================
Figure                                 Base                Raised
=====================================  ==================  ==================
Slice setup at SS / hold at FF         +67.4 / +9.5 ps     +36.6 / +9.5 ps
Top setup at SS / hold at FF           +46.8 / +12.3 ps    +19.5 / +12.3 ps
Slice power / static drop (estimate)   74.3 mW / 0.67%     75.8 mW / 0.69%
Top power / static drop (estimate)     371.2 mW / 2.62%    378.8 mW / 2.68%
Throughput of the workload             98.3 per us         101.38 per us
=====================================  ==================  ==================

Every own check passed: the placement checks of both levels (SLVT share
6.4% in the slice and 1.1% to 1.2% at the top), both ECO rounds' shares,
flat timing of both revisions (+32.51 ps setup at SS and +9.49 ps hold at
FF at the base, +5.77 and +9.49 ps raised), the distributed drop of both
revisions (1.091% on VDD and 1.042% on VSS, against 1.90%), scan shift
through the slice's 12 chains and the top's 56, the five four-state
reset runs, the invariants (11 runs) and each invariant checker failing
on its broken copy. The top's own chains 48 to 54 hold 755 to 759 flops
and chain 55 89 axi_clk flops, and the slice's chains 892 and 896. The
top's global route left 1 track of overflow in the south strip's east
half and none in the north margin.

Same layouts as record 030
--------------------------

The final netlists and DEFs of both levels and both revisions equal those
that record 030's release runs judged, byte for byte (SHA-256 prefixes of
``final.v``: top 8426bc3852646e90, top ECO 43451a07dd3f6992; slice views
e8d7748d03d13fe5, slice ECO views ef231e5a89581934). The GDS files differ
only in the dates of their library and structure records:
``flow/common/gds_hash.py``, which zeroes those dates, gives the same
hash for each pair (top e.g. 75978a994b322c1b).

Hand-off
--------

``make handoff`` wrote the four hand-off folders, 272 MB for each
revision, and each folder's manifest names commit 7fb71f1 with a clean
tree. ``sha256sum -c MANIFEST.sha256`` passed in each. ``make
handoff-check`` passed for both revisions with the figures of record 028:
inputs within 9 ps of sign-off (the views up to 8.5 ps better), outputs
40.1 to 90.0 ps worse (within the check's 100 ps band), and the mean clock
arrivals within 8.1 ps.

Pictures
--------

``make pictures`` drew ``runs/031_top_floorplan.png`` (1,000 x 467
pixels) and ``runs/031_slice_floorplan.png`` (480 x 765) from the routed
base DEFs.

Continuous integration
----------------------

A fresh clone of commit 9f62203, which differs from 7fb71f1 in scripts
that no make target of CI runs and in documents, ran ``.ci/run`` with an
empty HOME on 3 cores beside this run and exited 0 after 1,661 seconds.
A fresh clone of commit a183551, which adds this record, the pictures
and the README, exited 0 after 1,009 seconds on 8 cores.
