.. ===========================================================================
.. 014_slice_eco_round1.rst : slice timing ECO to 986.43 ps, round 1
.. ===========================================================================

=============================
014 Slice timing ECO, round 1
=============================

The raised slice was made by one timing ECO round
(``eco/cfe_slice_round1.tcl``, ``make slice-eco``) on the routed base of
record 011, with 6 threads. The round read the base's database and SPEF at
both corners, read the functional SDC at 986.43 ps, repaired setup to a
5 ps margin and hold to zero, and rerouted only the nets of the cells it
changed.

Round
-----

The base already met the raised period, as record 009 had found. Timed at
986.43 ps by ``flow/common/timing_report.tcl``, its worst setup path was
still the scale multiply of the Cholesky engine::

    u_cholesky.u_scale_update.imag_part_q8[0][27]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1146.60 1123.89   22.71 (MET)

Setup repair therefore changed nothing. Hold repair found no end that
failed, but padded 27 ends that met hold narrowly at the fast corner, all
on scan data inputs, with 19 buffers. Twelve cells kept their master and place and had one pin moved
onto a new buffer's net. Legalization moved no cell, and the detailed
route of the 38 touched nets ended with no violation. The round took under
a minute, and the final report, GDS merge and views another minute.

The changed-cell share from ``eco/changed_cells.py``::

    cfe_slice: 45026 cells in the base, 45045 after the ECO
      added        19
      changed      19  0.04% (at most 4%)
    PASS cfe_slice: outline, pins, grid and macros unchanged

The script was seen to fail on a bad input: given the slice laid out anew
at 986.43 ps (record 009) in place of the ECO, it found 48,576 changed
cells (107.88%) and a different outline, pin set, grid and macro set, and
ended with exit code 1. The abstract written from the ECO database was
byte for byte the base's, and equivalence checking proved the final
netlist equal to the RTL.

Sign-off
--------

``signoff run signoff/cfe_slice_eco.toml`` judged the result twice. The
first run failed only on record, because ``runs/signoff.csv`` had no row
for ``cfe_slice-eco`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfe_slice-eco: run once with --record, and commit it
    SIGNOFF FAIL cfe_slice-eco (not signed off): 29 passed; failed: record

The second, with ``--record``, wrote those rows and passed::

    PASS  frozen       6 of 6 items passed, 223 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfe_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed on the locked files, but it has no locked limits
file of the name ``cfe_slice-eco`` to hold the configuration to. The
configuration includes ``signoff/cfe_slice.limits.toml`` all the same.
Only the name ``cfe_slice`` makes the check require that file, and that
name would share the base's output folder and recorded figures.

The table below compares the base with the ECO. Flow figures come from
``flow/common/timing_report.tcl`` at 986.43 ps, and sign-off figures from
the command itself, each at its revision's period.

=======================================  ==============  ==============
Figure                                   Base            ECO round 1
=======================================  ==============  ==============
Period (ps)                              1,017.25        986.43
Setup WNS, SS, flow at 986.43 ps (ps)    22.7            22.7
Hold WNS, SS / FF, flow (ps)             25.0 / 9.2      25.0 / 9.9
Setup WNS, SS, sign-off (ps)             62.8            31.9
Hold WNS, SS / FF, sign-off (ps)         24.4 / 8.0      24.4 / 9.6
Setup TNS (ps)                           0.0             0.0
Router and DRC violations                0 / 0           0 / 0
IR drop, worst rail (%)                  0.75            0.78
Power at the workload (mW)               74.7            76.3
Placed cells                             45,026          45,045
Changed cells                            --              19 (0.04%)
=======================================  ==============  ==============

What is unchecked
-----------------

Paths that touch an SRAM, and the SRAMs' part of power and drop, rest on
typical views derated by 10% and are estimates.
