.. ===========================================================================
.. 028_handoff.rst : hand-off views and their check against sign-off
.. ===========================================================================

===========================
028 Hand-off to integration
===========================

1 Run
=====

Every level was built from commit f4eeaf2 on four cores, and the sign-off
command (1.6d) timed both revisions of the top with ``--only timing -j 4``
(SIGNOFF PARTIAL, the eight timing checks passed in each). ``make handoff``
of commit 63f5c5f, with those two runs named by ``HANDOFF_SIGNOFF_BASE``
and ``HANDOFF_SIGNOFF_RAISED``, then wrote the four hand-off folders and
passed ``make handoff-check`` in 5 minutes 42 seconds, the levels being
built already. Every folder's GDS check passed, and the slice cell of
each top equals the slice's own hand-off of that revision.

2 Port slack
============

The table below gives the top's port slack in the functional mode from
the hand-off views and from sign-off, in ps. An output row compares the
worst output, an input row the port at which sign-off's worst path
starts. At the slow corner that path starts inside the top, so the worst
input from the views is held only to lie no lower than the tolerance
below it.

=======  ======  =============  ========  ========  ==========  ========  ========  ==========
Corner   Check   Port           Base      Base      Difference  Raised    Raised    Difference
                                sign-off  hand-off              sign-off  hand-off
=======  ======  =============  ========  ========  ==========  ========  ========  ==========
SS       setup   worst input    46.8      50.7      bound       19.5      35.3      bound
SS       setup   scan_out[10]   146.5     56.5      -90.0       131.4     41.1      -90.3
SS       hold    worst output   116.7     40.9      -75.8       117.0     40.9      -76.0
TT       setup   rst_n          174.2     181.1     +6.9        158.6     165.7     +7.1
TT       setup   scan_out[10]   263.3     198.8     -64.6       248.0     183.4     -64.6
TT       hold    worst output   76.6      23.6      -53.0       76.6      23.6      -53.0
FF       setup   rst_n          226.9     235.5     +8.5        211.4     220.1     +8.6
FF       setup   scan_out[10]   328.2     277.8     -50.3       312.7     262.4     -50.3
FF       hold    worst output   53.1      12.9      -40.1       53.0      12.9      -40.1
=======  ======  =============  ========  ========  ==========  ========  ========  ==========

In the shift mode the inputs agree within 4.5 ps (``s_axi_awvalid``), and
the outputs differ as in the functional mode. Input hold is judged inside
the top at every corner, so the views are held to the bound there (12.3 ps
at FF against 16.7 ps from the views).

3 Differences
=============

The outputs read 40 to 90 ps worse from the views. Sign-off times an
output against the reference register's clock and removes the pessimism
of the clock tree that the launching register shares with it, up to
85 ps at SS in its hold report. A number in the SDC has no tree to share,
so the views keep that pessimism. This belongs to the abstract and errs
on the safe side, so the check allows outputs 100 ps below sign-off.

The inputs read 7 to 9 ps better from the views. The helper's mean
arrival of ``clk`` in the layout tool's session is 8 ps below the figure
that sign-off records (579.9 ps against 587.9 ps at SS), while that of
``axi_clk`` agrees within 0.3 ps. The session reads the flow's extracted
parasitics and sign-off extracts its own, which may explain it, but this
was not proved. The difference stays inside the 15 ps tolerance.

4 Check on bad input
====================

The check was seen to fail on two broken copies of the base top's views,
each put back afterwards, after which it passed again:

=====================================================  =====================================
Change                                                 Result
=====================================================  =====================================
late ``clk`` arrival at SS raised from 621.094 to       2 misses: input setup bound 0.7 ps,
671.094 ps in ``cfe_top.func.sdc``                     output hold -9.1 ps (-125.8 ps)
``cfe_top_fast.lib`` copied over ``cfe_top_slow.lib``  6 misses, output setup +351.4 ps
=====================================================  =====================================

5 Open items
============

The SRAMs stay empty cells in every GDS, since the kit has no layout for
them. The flow's GDS merge holds the kit cells that a slice's GDS also
contains with each shape twice (242 cells at the top, 64 in a slice);
the geometry is the same. The slice's views were checked by reading and
timing them alone; they were not compared with a sign-off run of the
slice, which was not repeated here.
