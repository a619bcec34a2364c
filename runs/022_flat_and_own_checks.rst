.. ===========================================================================
.. 022_flat_and_own_checks.rst : flat timing and own checks, both revisions
.. ===========================================================================

==============================================
022 Flat timing and own checks, both revisions
==============================================

The project's own checks were run on the final netlists of records 018
to 021, with the targets that ``make signoff`` runs after the sign-off
command: ``flat-timing`` and ``flat-timing-raised`` (``tests/flat``),
``scan-shift-slice`` and ``scan-shift-top``, the four-state reset runs
``xprop-rtl``, ``xprop-slice`` and ``xprop-top``, ``slice-place-checks``
and ``top-checks``, and the distributed drop checks ``top-ir-distributed``
and ``top-ir-distributed-raised``. Every one passed.

Flat timing
-----------

Each run timed the routed top with its four routed slices flat in
OpenSTA, in the func and shift modes, with setup at SS and hold at SS and
FF. The base read the top's ``final.v`` (SHA-256 8426bc3852646e90) and the
slice views' netlist (e8d7748d03d13fe5); the raised revision read the
top ECO's ``final.v`` (43451a07dd3f6992) and the raised slice's views
(ef231e5a89581934). Both ended ``FLAT TIMING PASS``. The slack between
registers is given below, in ps.

========  =====  ======  =====  =======  ===========  =============  ==========  ============
Revision  Mode   Corner  Check  WNS      Into slices  Out of slices  Inside top  Inside slice
========  =====  ======  =====  =======  ===========  =============  ==========  ============
base      func   SS      setup  32.51    220.11       487.34         32.51       59.79
base      func   SS      hold   23.17    217.71       128.94         31.40       23.17
base      func   FF      hold   9.49     99.16        47.91          12.71       9.49
raised    func   SS      setup  5.77     189.29       456.52         5.77        28.97
raised    func   SS      hold   23.17    217.71       139.78         31.40       23.17
raised    func   FF      hold   9.49     99.16        61.69          12.71       9.49
========  =====  ======  =====  =======  ===========  =============  ==========  ============

The shift mode gave the same hold and over 9,000 ps of setup. The slices'
registers are clocked 68 to 74 ps before the top's clk registers at SS
and 34 to 36 ps at FF. Paths from or to a port read -19.19 ps of hold at
SS and -8.71 ps at FF on four and three ports. They are not judged here,
because their budgets count from a slice register in the flat design
(section 5 of ``tests/flat/README.rst``); the sign-off command judges them
at each level, where they pass (records 018 to 021).

Other checks
------------

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
Scan shift, slice           12 chains of 892 to 896 flops, 960-bit patterns, pass
Scan shift, top             56 chains (48 through the slices), at most 896 flops, pass
Four-state reset, RTL       control outputs known 450 to 451 cycles after reset, pass
Four-state reset, slice     control outputs known 413 cycles after reset, pass
Four-state reset, top       control outputs known 450 to 451 cycles after reset, pass
Slice placement checks      start 52.89%, placed 54.9%, SLVT 6.4%, 8 passed
Top placement checks        channels 10.008 um, die 2.14:1, SLVT 1.2%, 101 passed
Drop, base (24 columns)     1.09% at the SRAMs, 0.89% at the slices with their own 0.67%
Drop, raised (24 columns)   1.09% at the SRAMs, 0.91% at the slices with their own 0.69%
Drop, base (1 column)       2.62% at the slice centres, fails as intended
==========================  ===========================================================

What is unchecked
-----------------

Flat timing used the flow's extraction of both levels, not the sign-off
command's. The drop checks take the top's own cells at 20% input
activity, not the workload's, and the slices at their sign-off power.
