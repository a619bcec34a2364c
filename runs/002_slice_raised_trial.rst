.. ===========================================================================
.. 002_slice_raised_trial.rst : first placement at the raised period
.. ===========================================================================

====================================
002 Slice placement trial, 986.43 ps
====================================

The first placement at 986.43 ps ran on a working copy of the slice RTL
that was being edited at the time (synthesized at 38,914 cells and 10,781
flops). It ended at a WNS of -51.9 ps and a TNS of -36,028.8 ps after
timing repair, with the lines below from the per-unit report.

::

    u_cholesky  -51.9  u_cholesky.u_scale_update.scale_high_q6[1][5] -> u_cholesky.u_scale_update.left_q7[13]
    u_gram      -38.6  u_gram.g_lane[1].u_lane.real_real_low[1] -> u_gram.g_lane[1].u_lane.product_real[31]
    scan_en     -43.4  scan_en -> test enables of the flops

Cause
-----

Two faults of the flow, not of the RTL. Synthesis had run at 1,017.25 ps:
the Makefile set the period only on the first command of the synthesis
line, so the SDC fell back to the base period while the layout ran at the
raised one (the synthesis log said "the clock of 1017 ps"). And scan_en
was timed as an ordinary input with 60% of the period outside, so its
buffer tree to 11,300 test enables had under 400 ps.

Fix
---

The Makefile exports the period for the whole synthesis command. The
functional SDC now holds scan_en low by case analysis, and the flow sets
``SCAN_EN_FREE`` to leave it free, so that repairs still mend hold on the
shift paths; there scan_en gets ten cycles, as it settles long before a
shift edge. Runs 003 and 004 were made after both fixes, on committed RTL,
and the RTL is now copied into the build folder before synthesis, so that
equivalence compares the netlist with the text that was synthesized.

==========================  =========  =========
Figure at 986.43 ps         Run 002    Run 004
==========================  =========  =========
WNS (ps)                    -51.9      61.4
TNS (ps)                    -36,028.8  0.0
scan_en worst slack (ps)    -43.4      not timed at speed
==========================  =========  =========

What failed
-----------

The base placement of an earlier working copy in the same session reached
-2.2 ps at 1,017.25 ps. The equivalence check of that netlist ended without
an answer after 10 minutes, because the RTL files had
changed between synthesis and the check; that is what the copy of the RTL
now prevents.
