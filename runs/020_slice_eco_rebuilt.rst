.. ===========================================================================
.. 020_slice_eco_rebuilt.rst : slice timing ECO on the rebuilt base
.. ===========================================================================

=============================================
020 Slice timing ECO on the rebuilt base
=============================================

The raised slice was made again by the same round
(``eco/cfe_slice_round1.tcl``, ``make slice-eco``) on the routed base of
record 018, and judged by a whole ``signoff run signoff/cfe_slice_eco.toml
--record`` with 8 cores, in 11 minutes.

Round
-----

The base met the raised period before the round, with 22.8 ps of setup
at SS and 9.5 ps of hold at FF in the round's own timing::

    eco: base at 986.43 ps
    worst slack max 22.82
    worst slack min 9.48
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0032] Inserted 17 hold buffers.

Setup repair changed nothing. Hold repair padded 27 ends that met hold
narrowly with 17 buffers and upsized five hold buffers of the base. No cell
of the base moved, and the detailed route of the 44 touched nets ended
with no violation.

The changed-cell share from ``eco/changed_cells.py``::

    cfe_slice: 45171 cells in the base, 45188 after the ECO
      resized       5
      added        17
      changed      22  0.05% (at most 4%)
    PASS cfe_slice: outline, pins, grid and macros unchanged

Equivalence of the raised slice's netlist with the RTL was proved by the
project's equivalence job (exit 0, scan_en held at 0).

Sign-off
--------

Every check passed or had nothing to judge::

    PASS  frozen       6 of 6 items passed, 139 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS cfe_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below gives the sign-off command's figures at the raised
period, beside those of the previous raised slice (run 014).

==================================  ==============  ==============
Figure                              014             020
==================================  ==============  ==============
Setup slack, SS / TT / FF (ps)      31.9 / -- / --  36.6 / 208.8 /
                                                    248.5
Hold slack, SS / TT / FF (ps)       -- / -- / 9.6   24.9 / 14.3 /
                                                    9.5
Changed cells (share)               19 (0.042%)     22 (0.049%)
IR drop VSS / VDD (%)               --              0.69 / 0.66
Power at the raised workload (mW)   76.3            75.8
Placed cells                        45,045          45,188
==================================  ==============  ==============

What is unchecked
-----------------

The ECO's own timing reads setup 14 ps worse than sign-off here. Paths
that touch an SRAM rest on typical views. The DRC deck ran on a sample of
windows, and the M4 width rules alone on the whole GDS (record 018).
