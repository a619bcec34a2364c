.. ===========================================================================
.. 010_slice_signoff_first.rst : first whole sign-off run of the slice
.. ===========================================================================

=============================
010 Slice sign-off, first run
=============================

``signoff run signoff/cfe_slice.toml`` judged the routed layout of record
008 (before the fixes below) in 16 minutes. The verdict was
``SIGNOFF FAIL``, with 22 checks passed and these failed: bench,
coverage, mutants, gatesim, electrical and record. Timing, routing, DRC,
LVS, equivalence with synthesis and with the RTL, crossings and the power
grid passed.

Failures
--------

bench, coverage, mutants and gatesim all failed on one run of the
top level's testbench, which tests the slice where it stands::

    fail run/test=counters,seed=6: BENCH FAIL: 1 errors, after: ERROR: edge 11781:
         burst: 64 records over 85 edges, expected 64 in consecutive cycles;
         idle cycles: 1 after record 2 (edge 11691); 1 after record 5 (edge 11695); ...

The idle cycles are seen on the detector link of the top level, after
every third record of a 64-record burst. The same run fails on the RTL,
on the synthesized netlist and on the routed netlist, so the layout is
not its cause. Coverage and mutants need every run to pass first.

electrical failed on the scan outputs::

    fail port_buffers: 10 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[3] and 5 more

Ports are buffered before global placement, when the scan outputs are
still tied low in the RTL, so no buffer went in. After the chains are
stitched, each scan output was driven by its last flop, whose output also
feeds logic. Two chains had a buffer only because hold repair had put one
there. ``flow/common/scan_stitch.tcl`` now puts a buffer between each
scan port and its chain (``SCAN_PORT_BUFFER``), and connects its supplies.
The flow checks after global placement found these buffers' supply pins
open before ``global_connect`` was added, which is how that step was
seen to fail.

record failed because ``runs/signoff.csv`` did not exist yet.

IR drop
-------

ir passed against the locked limit of 1.0%, but the specification lets
the base use only 0.95% in a slice, because the grid is frozen for the
raise while power rises by about 3%::

    drop/VSS  0.97414 % (at most 1), 6.82 mV at u_landing.g_bank[1].u_bank.u_macro (5.26, 57.744)

All four input banks showed the worst drop, 3 to 5 mV more than the
cells beside them. Each bank draws its current through the M5 straps of
its macro grid between M6 crossings 10.8 um apart. Those straps went from
0.120 to 0.216 um (``flow/cfe_slice/pdn.tcl``).

Check after the fixes
---------------------

The rebuilt layout was judged with ``--only electrical,ir`` in its own
folder::

    PASS  electrical   13 of 13 items passed, 188 s
    PASS  ir           2 of 2 items passed, 654 s
    drop/VDD  0.68971 % (at most 1), 4.83 mV at clkbuf_macro_5_clk (24.84, 73.17)
    drop/VSS  0.75257 % (at most 1), 5.27 mV at clkbuf_macro_5_clk (24.84, 72.9)

=====================================  ============  ============
Figure                                 First run     After
=====================================  ============  ============
Scan ports without a buffer            10            0
IR drop VSS / VDD (%)                  0.97 / 0.95   0.75 / 0.69
Setup slack SS (ps)                    70.5          record 011
Hold slack FF (ps)                     9.1           record 011
=====================================  ============  ============

What failed or went unchecked
-----------------------------

The testbench's counters run is left to the testbench and the top
level's RTL. Power and drop rest on the SRAMs' typical views and the
4 mW that each SRAM is taken to draw.
