.. ===========================================================================
.. 011_slice_signoff.rst : whole sign-off runs of the slice after the fixes
.. ===========================================================================

==================================
011 Slice sign-off after the fixes
==================================

The layout rebuilt with buffered scan ports and the wider M5 straps over
the banks (record 010) was judged by two whole runs of
``signoff run signoff/cfe_slice.toml``. Run 011a was made with
``--record`` and wrote ``runs/signoff.csv``; run 011b followed once the
testbench had been corrected, on the same layout.

Run 011a
--------

Every layout, timing and logic check passed, electrical and ir among
them. bench, coverage, mutants and gatesim still failed on the
testbench's counters run, as in record 010::

    PASS  electrical   13 of 13 items passed, 197 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  ir           2 of 2 items passed, 739 s
    SIGNOFF FAIL cfe_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

The testbench then held the 64-record burst to the pace that the
interface description gives (three records in every four cycles) rather
than one a cycle. With that change ``--only bench,coverage,mutants,gatesim``
found nothing failing beyond the pending rows that had been written for
the counters run, so the rows were removed.

Run 011b
--------

Every check passed or had nothing to judge, in 13 minutes::

    PASS  bench        14 of 14 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures agreed with those that run 011a recorded, so
``runs/signoff.csv`` stands. No row for the slice is left in
``signoff/pending``.

Figures
-------

The figures below are the sign-off command's, from run 011b.

==================================  ==========================
Figure                              Value
==================================  ==========================
Setup slack, SS / TT / FF (ps)      62.8 / 225.0 / 261.9
Hold slack, SS / TT / FF (ps)       24.4 / 15.0 / 8.0
Clock latency / skew (ps)           238.5 / 22.7
Port register skew (ps)             8.8
Router and DRC violations           0 / 0
IR drop VSS / VDD (%)               0.75 / 0.69
Power at the workload (mW)          74.8
Cells after synthesis / placed      37,502 / 45,026
Cell area / utilization             7,643.9 um2 / 58.0%
Wire length (um)                    243,533
Mutants caught, all / control       28 of 30 / 16 of 20
Line and branch coverage            100% / 100%
==================================  ==========================

What is unchecked
-----------------

Every path that touches an SRAM, and the SRAMs' share of power and drop,
rest on typical views derated by 10% and are estimates. ASAP7 has no
antenna rules and no LVS deck, so LVS traced metal and vias to the pins
without extracting devices.
