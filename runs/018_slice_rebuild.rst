.. ===========================================================================
.. 018_slice_rebuild.rst : slice rebuilt with new via landings, signed off
.. ===========================================================================

=====================================
018 Slice rebuild and whole sign-off
=====================================

The top's sign-off run 016 found 1,023 M4.W.3 markers inside the slices,
and its gate-level runs stopped on the engine's assertions. Both causes
lie in the slice, which was rebuilt from synthesis to GDS and judged again
by a whole ``signoff run signoff/cfe_slice.toml --record``.

Cause
-----

The banks carry their supply on M4 bars 0.096 um tall. Where a 0.216 um
M5 strap of the banks' grid crosses a bar, the grid generator places a
two-row via of the wide power rule whose M4 landing fills the bar's
height exactly. The banks' layouts carry no bars, so each landing stands
alone in the GDS as a 0.216 x 0.096 um M4 shape, and M4.W.3 forbids an M4
width that is an even multiple of the 0.024 um minimum. The slice's own
run checks a sample of windows (38 of 187 here) that held no bank
crossing, while the top's run sampled more of them.

The engine's assertions were armed by rst_n alone. A gate-level run
starts at random or all-ones state, and at the top the slice reset arrives
a few cycles after the top's, so the checks fired on power-up state.

Fix
---

* ``flow/cfe_slice/pdn_vias.tcl`` (the grid step's last hook) gives the
  two-row vias a vertical M4 enclosure of 0.005 um, so that each landing
  is 0.092 um tall and stays inside its bar. The cuts are unchanged. The
  hook stops the floorplan if any landing is still an even multiple, and
  did so when it was tried with the old enclosure.
* The assertions in ``rtl/slice/cfe_cholesky.sv`` are disabled until a
  simulation-only flag has seen rst_n low. The flag feeds only the checks,
  and synthesis gave the same 37,502 cells.

Results
-------

Every check passed or had nothing to judge::

    PASS  drc          3 of 3 items passed, 710 s
            note: the deck ran on 38 of the die's 187 windows; --seed draws others
    PASS  gatesim      22 of 22 items passed, 748 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 851 s
    SIGNOFF PASS cfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares the sign-off command's figures with those of the
previous base (run 011b).

==================================  ===============  ===============
Figure                              011b             018
==================================  ===============  ===============
Setup slack, SS / TT / FF (ps)      62.8 / 225.0 /   67.4 / 221.1 /
                                    261.9            260.6
Hold slack, SS / TT / FF (ps)       24.4 / 15.0 /    24.9 / 14.3 /
                                    8.0              9.5
Port register skew, FF (ps)         8.8              7.6
IR drop VSS / VDD (%)               0.75 / 0.69      0.67 / 0.64
Power at the workload (mW)          74.8             74.3
Cells after synthesis / placed      37,502 / 45,026  37,502 / 45,171
Cell area / utilization             7,643.9 um2 /    7,616.5 um2 /
                                    58.0%            57.8%
Wire length (um)                    243,533          243,881
Mutants caught, all / control       28 of 30 /       28 of 30 /
                                    16 of 20         17 of 20
Line and branch coverage            100% / 100%      100% / 100%
==================================  ===============  ===============

The top's own sign-off on this slice (record 019) checks the landings in
its wider sample of windows. The M4 width rules of the platform's KLayout
deck (M4.W.1 and M4.W.3), run alone in deep mode outside the project,
found no marker on the whole GDS of this slice, of its raised revision
(record 020) and of the merged top. The same two rules found 92 and 174
M4.W.3 markers in two windows that the sign-off command cut from the
merged top of run 017, the counts that its own deck reported there.

The whole run was repeated on the same layout once the slice port bench
(record 023) had joined the configuration as an extra bench. It ended
SIGNOFF PASS with the same figures, and 17 of the 20 control mutants
caught (16 by the top-level testbench alone, which is what binds at a
release).

What is unchecked
-----------------

The sign-off deck ran on a sample of windows, and only the M4 width rules
ran on the whole GDS. Paths that touch an SRAM,
and the SRAMs' share of power and drop, rest on typical views and are
estimates. Three control mutants and two of the full draw survive, each
traced in record 023.
