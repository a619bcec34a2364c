.. ===========================================================================
.. 003_slice_place_base.rst : slice placement at the base period
.. ===========================================================================

===================================
003 Slice placement, 1,017.25 ps
===================================

The slice RTL of commit 24fb925 (C = 2) went through ``make slice-place``
at 1,017.25 ps: synthesis, the floorplan at 53%, scan swap, macro and pin
placement, power grid, global placement, scan stitch, repair of slew and
capacitance, detailed placement and timing repair, with 8 threads. The
chain limit was raised to 1,400 on the command line for this run alone,
since 10,748 flops do not fit 8 chains of 1,000 (run 001), so that
stitching and the later steps could be measured.

Results
-------

The figures below are at the slow corner, with ideal clocks and wires
estimated from the placement (``flow/common/timing_report.tcl``).

===================================  =========================================
Figure                               Value
===================================  =========================================
Setup WNS / TNS                      60.9 ps / 0.0 ps
Hold WNS (before the clock tree)     11.3 ps
Core / die                           101.304 x 162.810 um / 103.464 x 164.970 um
Utilization (cells, taps, macros)    52.9% at the floorplan, 55.0% placed
Placed cells / area                  39,985 / 7,156.0 um2 (and 2,598 taps)
SLVT share                           6.3% of the placed cells
Timing repair                        3,699 cells resized, 410 buffers for setup,
                                     299 for hold
===================================  =========================================

The worst path into each unit is listed below (scan_en paths left out,
which the flow gives ten cycles).

==============  ==========  ==============================================================
Unit            Slack (ps)  Path
==============  ==========  ==============================================================
u_cholesky      60.9        scale_entry_q5[24] -> u_scale_update.scale_low_q6[2][32]
u_gram          68.3        g_lane[1].u_lane.real_imag_low[0] -> g_lane[1].u_lane.product_imag[31]
u_factor_banks  117.1       u_cholesky.slot[0][137] -> write_buffer[19]
(top)           231.3       rst_n -> reset_n
u_factor_port   236.4       ready_count[5] -> ready_count[5]
u_landing       290.6       beat_first -> bank_hold[409]
==============  ==========  ==============================================================

The picture below was drawn by ``flow/common/picture.tcl`` from the placed
DEF: input banks in the south-west, factor banks in the south-east, pins
on the south and north edges.

.. image:: 003_slice_place_base.png

The worst path is the scale multiply of the Cholesky engine (stage 6 to
7): 27 cells from the flop through AO21 and FA chains, 882.6 ps of arrival
against 943.5 ps required.

Checks
------

``make slice-checks`` passed the flow checks in both modes (no constraint
that matches nothing, check_setup clean, macros legal, every supply pin
connected and both grids whole). ``check_floorplan.py`` passed outline,
keep-outs, macros, routing layers, pin sides, scan_en (11,343 test enables
through a buffer tree of fan-out 47 at most) and SLVT share, and failed
the chains at the specification's limit::

    FAIL  scan chains     8 chains, 1340 to 1344 flops, 10748 scan flops
          chain 0 holds 1344 flops, over 1000

Equivalence checking proved the netlist after global placement and stitching equal to
the RTL in functional mode (scan_en = 0, 16 reset cycles). ``signoff run
--early`` on the DEF after global placement passed lock, placement (taps),
exceptions, constrained and sdc in both modes, with a design description
written into the build folder for the trial, since ``designs/cfe_slice.json``
is not yet in the repository.

Each check was also seen to fail on a bad input: ``check_floorplan.py`` on
a copy of the placed DEF with one input bank turned from MY to R0 ("has its
pins on the west, not the east"), and ``flow_checks.tcl`` on a copy of the
SDC with a false path from ``col_tagg*`` ("constraint matches nothing") and
on one without output delays ("74 output ports missing set_output_delay").

What is unchecked
-----------------

No clock tree, routing, extraction or fast corner yet, so hold and the
final setup slack are not known. The chains exceed the limit.
