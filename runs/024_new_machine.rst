.. ===========================================================================
.. 024_new_machine.rst : every level rebuilt on a new machine, south strip
.. ===========================================================================

=====================================================
024 Rebuild on a new machine and south-strip overflow
=====================================================

The machine was replaced, and every result was rebuilt from the committed
files of commit bd3e180 into an empty build folder: ``make slice-final
slice-views`` in 1 minute 37 seconds, then ``make top-final slice-eco
top-eco`` in 4 minutes 7 seconds, both at 8 threads. The final netlists
are byte for byte those of record 022 (SHA-256 prefixes): the top's
``final.v`` 8426bc3852646e90, the slice views' netlist e8d7748d03d13fe5
and the top ECO's ``final.v`` 43451a07dd3f6992. The GDS files were not
compared with the earlier ones, which were not kept.

Sign-off on the rebuilt layouts
-------------------------------

The sign-off command was version 1.6d. Its whole runs, in the order in
which they were made:

===============  =======  ==================================  =====
Configuration    Time     Verdict                             Cores
===============  =======  ==================================  =====
cfe_top (first)  1,488 s  SIGNOFF FAIL: levels; 29 passed     8
cfe_slice        684 s    SIGNOFF PASS, 28 passed             8
cfe_top          1,513 s  SIGNOFF OPEN: ir, goals; 28 passed  8
cfe_slice_eco    861 s    SIGNOFF PASS, 29 passed             7
cfe_top_eco      1,399 s  SIGNOFF OPEN: ir; 30 passed         8
===============  =======  ==================================  =====

The first top run came before any slice run on the rebuilt slice GDS, so
``levels`` failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cfe_slice: no run of its own has judged this GDS; see 'signoff help levels'

In that run the drop analysis read 1.08% and passed, but only because the
slices drew no current in it: the analysis takes a hardened block's power
from the block's own run, which did not yet exist, and the run's power
figure was 73.99 mW, the top's cells alone, against 371.2 mW with the four
slices. That pass is not counted. Once the slice's own run had passed,
the top's run read the slices' power again, and the drop analysis read
what it read in record 019::

    OPEN  ir           0 of 2 items passed, 586 s
            fail drop/VDD: 2.6214 % (at most 2), 18.3 mV at u_slice2 (294.804, 123.657)
            fail drop/VSS: 2.4831 % (at most 2), 17.4 mV at u_slice3 (408.276, 128.673)
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN cfe_top (not signed off): 28 passed; open: ir, goals

So the drop rows stay open with reasons that start with ``tool:``, and
the project's distributed check stands in (record 022). Every other
figure of the four runs equals that of records 018 to 021: the raised
top read 2.68% on VDD in the same analysis, +19.5 ps of setup at SS and
0.078% of cells changed, and the raised slice +36.6 ps and 0.049%.

The project's own checks ``top-ir-distributed``, ``flat-timing``,
``scan-shift-slice`` and ``scan-shift-top`` were run again on the rebuilt
base, in 645 seconds on 7 cores, and gave the figures of record 022: a
drop of 1.091% on VDD and 1.042% on VSS (PASS against 1.90%), flat timing
of +32.51 ps setup at SS and +9.49 ps hold at FF between registers (FLAT
TIMING PASS), and SCAN SHIFT PASS through the slice's 12 chains and the
top's 56.

South strip overflow
--------------------

The one track of global-route overflow of record 019 lies at
(292.41, 40.47) um, on a gcell with 17 nets against a capacity of 16, in
the band between the output banks' top edges (about 29 um) and the
slices' south edge (46.08 um). The output banks block M1 to M4 below that
band, so the strip's east-west nets and the registers that serve the
slices' pins share it.
The gcell lies among u_distributor's column registers for u_slice2
(``col_data_q[2]``), which stand under that slice's col_data pins: one
buffered net there reaches 45 of them. Three of the 17 nets each carry
one bit to a register of ``col_data_q[2]`` and one of ``col_data_q[3]``,
with driver and loads 30 to 95 um apart, so the estimator's bits run east
and west along the band to every slice's registers.

Three layouts were tried to global route in a scratch copy of the
repository, and none was kept:

===============================================================  ========  =====================================================================================
Change                                                           Overflow  Where
===============================================================  ========  =====================================================================================
none (record 019)                                                1 track   (292.4, 40.5), east half
placement density 0.50 for 0.55                                  5 tracks  y 39.9 to 42.8 in both halves; one vertical track at (287.3, 35.9)
soft placement blockage 6 um high under each slice's south edge  4 tracks  (314.1, 34.8 to 38.2), east half, just below the blocked band
south strip 48 um for 46 (die 218.970 um high, 2.12:1)           4 tracks  (286.7, 39.3), (314.1, 41.6 and 44.5), east half; one vertical track in the west half
===============================================================  ========  =====================================================================================

Spreading the cells or raising the band moved the hot spot rather than
removing it: two of the three tries overflowed at x = 314.1 um, between
two banks, and two at 286.7 um, a bank's west edge. Each overflow is one
track on a gcell whose capacity was 12 to 24 tracks, wherever the
placement put the densest registers, and no change to the floorplan or
the placement tried so far removed it. The layout of record 019 is kept,
the pending row ``top_global_route`` stays, and its detailed route is
clean.

Continuous integration
----------------------

A fresh clone of the repository at commit bd3e180 ran ``.ci/run`` with an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on 7
cores, and exited 0 after 844 seconds.
