.. ===========================================================================
.. 037_releases_1_2_1_3.rst : sign-off of releases 1.2 and 1.3
.. ===========================================================================

==============================================
037 Sign-off of releases 1.2 and 1.3
==============================================

The working build of commit 130c8e6 (tests and records aside, the files of
release 1.3's commit) holds release 1.2 (both levels at both
revisions, with the spare groups of record 035) and release 1.3 (the top of
each revision changed in metal, record 036). ``make release-1.2-hashes``
wrote ``eco/release_1_2.sha256``, and a clean clone of commit 4cfd29e
rebuilt with plain ``make`` (1,650 s) matched all 12 of release 1.2's
netlist, DEF and GDS hashes and gave release 1.3's netlists, DEFs and GDS
files byte for byte those of the working build.

Verdicts
--------

Each configuration had one whole sign-off run with ``--record``, except
the slice's base, whose whole run is from the same layout without it. The
table below gives the verdicts.

=========================  ===========  =========================================================
Configuration              Verdict      Items
=========================  ===========  =========================================================
cfe_slice (1.2 base)       PASS         29 passed
cfe_slice-eco (1.2)        OPEN         27 passed; frozen and goals open under ``tool:`` rows
cfe_top (1.2 base)         PASS         30 passed
cfe_top-eco (1.2)          OPEN         28 passed; frozen and goals open under ``tool:`` rows,
                                        levels open on the raised slice's OPEN
cfe_top-r13 (1.3 base)     PASS         31 passed; frozen: 0 changes in base layers, pins,
                                        pin order, outline and clock tree, 43 nets rerouted
cfe_top-r13-eco (1.3)      OPEN         30 passed; frozen: 0 changes in base layers, pins and
                                        outline, 43 nets rerouted; levels open on the raised
                                        slice's OPEN
cfe_top-r13-eco-share      OPEN         30 passed; frozen: 0 changes in ports, logic, clock
                                        tree, pins, pin order and outline, share 0.00%; levels
                                        open on the raised slice's OPEN
=========================  ===========  =========================================================

The raise of release 1.2 changes no cell (record 034), so each raised
database is byte for byte its base, and the frozen check stops instead of
counting nothing::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The 4% goal, which reads the frozen check's counts, then has no figure.
``signoff/pending`` lists both under ``tool:`` reasons, with
``eco/changed_cells.py`` standing in: 0 of 46,471 slice cells and 0 of
26,373 top cells changed, outline, pins, grid and macros unchanged.

Figures
-------

The sign-off figures of the release 1.2 layouts and release 1.3's top are
below, with release 1.1's (run 033) beside them.

=======================================  ==============  ==============  ==============
Figure                                   1.1 (033)       1.2             1.3
=======================================  ==============  ==============  ==============
Slice setup / hold, base                 +68.3 / +10.1   +64.6 / +8.9    as 1.2
Slice setup / hold, raised               +37.4 / +10.1   +33.8 / +8.9    as 1.2
Top setup / hold, base                   +34.8 / +12.4   +36.6 / +10.1   +32.5 / +10.1
Top setup / hold, raised                 +16.3 / +12.4   +21.1 / +10.1          +13.3 / +10.1
Slice power, base / raised (mW)          74.29 / 75.84   74.23 / 75.77   as 1.2
Top power with slices, base (mW)         370.66          370.35          370.35
Top power with slices, raised (mW)       378.24          377.92          377.92
Top drop, raised (VDD / VSS)             1.20% / 1.22%   1.20% / 1.21%   1.20% / 1.21%
Slice drop, base / raised (worse rail)   0.48% / 0.49%   0.47% / 0.48%   as 1.2
Top drop, base (VDD / VSS)               1.18% / 1.19%   1.18% / 1.19%   1.18% / 1.19%
Top cell area (um2)                      3,602           3,757           3,757
Top cells after synthesis                11,863          11,912          12,036
=======================================  ==============  ==============  ==============

Setup and hold are in ps, at SS and FF. The top's synthesis gave 11,912
cells where release 1.1's gave 11,863, because its slice views changed with
the slice's spares. Release 1.3's synthesized netlist (12,036 cells) is
the patched RTL's, against which equivalence and the RTL check judge the
changed layout. Its layout keeps release 1.2's cells.

Own checks
----------

The project's checks ran on the working build: placement and floorplan
checks, ECO shares, the distributed drop check (1.087% VDD, 1.040% VSS at
both revisions), scan shift of both levels and of release 1.3's top (56
chains), the four-state reset runs, the invariants and their broken
copies, the spare checks of release 1.2 and 1.3 and their broken copies,
the head-tag check and flat timing. Flat timing between registers across the levels read +61.0 ps setup and
+10.0 ps hold at the base (release 1.2 and 1.3) and +30.2 / +10.0 ps for
release 1.3 raised; port paths are reported and not judged, as before.
Every check passed.

The levels check of a top passes only on a slice run that says PASS, so
the three raised top configurations stay OPEN on the raised slice's OPEN
verdict. Every other item of them passed, the frozen checks of release
1.3's raised top included.

Hand-off
--------

``make handoff-views`` and ``make handoff-check`` (178 s) handed off
release 1.3's top with release 1.2's slices at both revisions, and both
comparisons passed: inputs within 11.9 ps of sign-off, outputs 38 to
86 ps worse (the 100 ps band), clock arrivals within 6.1 ps.

DRC
---

Besides the sign-off runs' own windows, eleven more DRC seeds ran on the
slice's base revision (seeds 4 to 14, each with its own ``--out``, 478 to
829 s each). With the base run's 38 windows they drew 147 of the slice's
187 windows (``flow/common/drc_windows.py``), and none found a judged
marker. 40 windows were never drawn, and no extra seed ran on the top at
either revision, because the machine's cores and memory went to the
seven whole sign-off runs.

Flat timing failed first on the 722 spare flops (142 in each slice, 154 at
the top), whose clock pins are tied low; they now leave its unclocked
count and constraint check, and their number is recorded.

Runs that failed
----------------

Two top runs were ended by the out-of-memory killer when five runs went at
once, and a third by the project's own guard at under 2 GB free. A slice
run started while top runs were in flight emptied the slice's sign-off
folder, so those top runs found no slice verdict for their power, drop and
level checks; they were run again after it. ``make signoff`` and ``make
release`` now run at most three top runs at once, on five cores each.

Not done
--------

``make signoff`` from a clean checkout of release 1.3's commit was not
run in this session: seven whole runs take about three hours at three at
a time, and the working build's runs were made first. ``make release`` was
not run either. The clean clone's plain ``make`` above shows that the
committed files rebuild the same databases.

Continuous integration (``.ci/run``, with an empty HOME) passed on a fresh
clone of commit 6eaa253 in about 21 minutes, the patched copy's bench, the
head-tag check and the spare check's broken copies included.
