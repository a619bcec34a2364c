.. ===========================================================================
.. 030_release_bars_drc.rst : release bars and more DRC windows
.. ===========================================================================

=====================================
030 Release bars and more DRC windows
=====================================

Every level was rebuilt into an empty build folder from the flow of commit
f4eeaf2, which later commits up to the release left as it was: ``make
slice-final slice-views``, then ``make top-final slice-eco top-eco``, both
at 8 threads. The final netlists are byte for byte those of records 022 to
026 (SHA-256 prefixes): the top's ``final.v`` 8426bc3852646e90, the slice
views' netlist e8d7748d03d13fe5, the slice ECO's views' netlist
ef231e5a89581934 and the top ECO's ``final.v`` 43451a07dd3f6992.

Release bars
------------

The sign-off command (1.6d) ran ``signoff run signoff/NAME.toml --release``
on each configuration, the slice's base first, the others two at a time
on 5 to 7 cores each. A release runs every check, leaves out every extra
bench and fails on any item that ``signoff/pending`` lists as open.

==============  =======  ===================================================  =========
Configuration   Time     Verdict                                              Peak RSS
==============  =======  ===================================================  =========
cfe_slice       801 s    SIGNOFF PASS, 29 passed                              6.5 GB
cfe_slice_eco   1,201 s  SIGNOFF PASS, 30 passed                              7.3 GB
cfe_top         1,755 s  SIGNOFF FAIL: ir, goals; 29 passed                   8.4 GB
cfe_top_eco     2,498 s  SIGNOFF FAIL: ir; 31 passed                          8.6 GB
==============  =======  ===================================================  =========

The release bars found these:

- Without the slice port bench, the slice's mutants check caught 28 of 30
  mutants over all modules (93.3%, against 85%) and 16 of 20 in control
  logic (80%, against 70%), as record 027 had found from a copy of the
  configuration. Slice mutant 90 survives at a release. The raised slice
  read the same. Its bench, run through the top level, still covers every
  line and branch of the slice.
- The top's drop rows fail at a release, as they are open in a plain run::

      fail drop/VDD: 2.6214 % (at most 2), 18.3 mV at u_slice2 (294.804, 123.657)
      fail ir_drop_pct: 2.6214 (at most 1.9)
      fail drop/VDD: 2.676 % (at most 2), 18.7 mV at u_slice2 (294.804, 123.657)

  The first two are the base's, the third the raised top's. Record 029
  gives the three grid changes tried against them.
- Every other check passed at both levels and both revisions, the record
  check included, which holds the main figures within 2% of
  ``runs/signoff.csv``.

DRC beyond the first sample
---------------------------

A die is cut into windows of about 10 um, 187 for the slice (11 by 17)
and 1,034 for the top (47 by 22), and the drc check runs the platform's
deck on 38 and 207 of them. Each seed draws others. Three more seeds ran
on each level's base GDS and one more on each raised GDS, each with
``signoff run signoff/NAME.toml --only drc --seed N`` and an output folder
of its own, beside the other runs on 2 to 4 cores. ``flow/common/drc_windows.py``
lists the windows that each run covered, by column and row.

==============  =======  =======  ================  ===================  =========
Configuration   Seed     Time     Windows, new      Verdict              Markers
==============  =======  =======  ================  ===================  =========
cfe_slice       release  704 s    38                PASS                 none
cfe_slice       1        372 s    38, 23 new        PASS                 none
cfe_slice       2        749 s    38, 20 new        PASS                 none
cfe_slice       3        448 s    38, 16 new        PASS                 none
cfe_slice_eco   release  1,049 s  38                PASS                 none
cfe_slice_eco   1        505 s    38, 23 new        PASS                 none
cfe_top         release  1,749 s  207               PASS                 none
cfe_top         1        2,879 s  207, 92 new       PASS                 none
cfe_top         2        2,813 s  207, 67 new       PASS                 none
cfe_top         3        3,807 s  207, 47 new       PASS                 none
cfe_top_eco     release  2,492 s  207               PASS                 none
cfe_top_eco     1        3,974 s  207, 92 new       PASS                 none
==============  =======  =======  ================  ===================  =========

Together the slice's runs covered 97 of its 187 windows, the raised
slice's 61, the top's 413 of 1,034 and the raised top's 299. The
seeds draw by seed and die alone, so a raised revision's seed 1 covered
the windows of its base's seed 1, on the changed layout. No judged
marker was found. Each run noted the markers of the rules that stock
blocks also break (16,074 in the slice and 175,251 in the top, in 11 and
13 rules), which the check does not judge.

What is unchecked
-----------------

The windows that no run drew, 90 of the slice's and 621 of the top's,
were never checked by the platform's deck. The M4 width rules alone ran on
the whole slice GDS earlier (record 018). The SRAMs have no layout in the kit
and were checked as their LEF pins.
