.. ===========================================================================
.. 021_top_eco_rebuilt.rst : top timing ECO on the rebuilt base
.. ===========================================================================

=========================================
021 Top timing ECO on the rebuilt base
=========================================

The raised top was made by the same round (``eco/cfe_top_round1.tcl``,
``make top-eco``) on the routed base of record 019, timed and merged with
the raised slice of record 020, and judged by a whole ``signoff run
signoff/cfe_top_eco.toml --record`` with 10 cores, in 18 minutes.

Round
-----

At 986.43 ps the base met setup by 1.6 ps at SS in the round's own
timing, with five ends inside the round's 5 ps margin, all of them noise
RAM inputs from the AXI4-Lite slave::

    eco: base at 986.43 ps
    worst slack max 1.63
    worst slack min 12.70
        0 |  0 |  0 | 0 | 0 | 0 | +0.0% | 1.628 | -8.8 | 5 | u_noise_ram.u_macro/wd_in[15]
    final |  0 | 12 | 0 | 0 | 0 | +0.0% | 5.697 |  0.0 | 0 | u_noise_ram.u_macro/wd_in[3]
    [INFO RSZ-0032] Inserted 1 hold buffers.

Setup repair resized twelve cells, seven up and five down, four of the
downsized ones hold buffers of the base on the same paths. Hold repair
padded one scan input that met hold narrowly with one buffer. The 36
touched nets were routed again with no violation left.

The changed-cell share from ``eco/changed_cells.py`` is 15 cells (1 added,
12 resized, 2 moved, 0.06%). The sign-off command counted 20 (1 added, 12
resized, 7 moved, 0.078%), because it also counts the five resized cells
that legalization placed anew; a comparison of its start and final DEF
files lists those seven moved cells. Equivalence of the raised netlist
with the RTL was proved by the two-clock job of ``tools/eco.mk``, as in
record 017.

Sign-off
--------

Every check passed but the static drop, whose rows in
``signoff/pending`` name the analysis's one-point slice power::

    PASS  frozen       6 of 6 items passed, 78 s
    OPEN  ir           0 of 2 items passed, 459 s
            fail drop/VDD: 2.676 % (at most 2), 18.7 mV at u_slice2 (294.804, 123.657)
    PASS  drc          3 of 3 items passed, 1053 s
    SIGNOFF OPEN cfe_top-eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

The project's distributed check on the raised layout
(``make top-ir-distributed-raised``, record 022) reads 1.09% at the
SRAMs and 0.91% at the slices with their own 0.69%.

The table below gives the sign-off command's figures at the raised
period, beside those of the previous raised top (run 017).

==================================  ==============  ==============
Figure                              017             021
==================================  ==============  ==============
Setup slack, SS / TT / FF (ps)      28.0 / -- / --  19.5 / 158.6 /
                                                    211.4
Hold slack, SS / TT / FF (ps)       -- / -- / 9.1   30.6 / 19.2 /
                                                    12.3
Changed cells (command's count)     14 (0.057%)     20 (0.078%)
Gate-level runs passed              0 of 22         22 of 22
DRC markers judged                  1,023           0
Static drop, sign-off / own (%)     2.69 / --       2.68 / 1.09
Power at the raised workload (mW)   380.2           378.8
==================================  ==============  ==============

What is unchecked
-----------------

The slices are timed by their Liberty views, not flat; flat timing of the
raised revision is in record 022. Paths into the SRAMs rest on typical
views derated by 10%. The DRC deck ran on a sample of windows.
