.. ===========================================================================
.. 004_slice_place_raised.rst : slice placement at the raised period
.. ===========================================================================

=================================
004 Slice placement, 986.43 ps
=================================

The same RTL as run 003 went through ``make slice-place-raised``, with
synthesis and layout at 986.43 ps and the same raised chain limit.
Synthesis gave 37,954 cells and 10,748 flops (6,137.1 um2), 568 cells
more than at the base period.

Results
-------

The figures below are at the slow corner, with ideal clocks and estimated
wires.

===================================  =========================================
Figure                               Value
===================================  =========================================
Setup WNS / TNS                      61.4 ps / 0.0 ps
Hold WNS (before the clock tree)     11.2 ps
Core / die                           101.520 x 163.080 um / 103.680 x 165.240 um
Utilization (cells, taps, macros)    53.0% at the floorplan, 55.0% placed
Placed cells / area                  40,454 / 7,185.3 um2 (and 2,602 taps)
SLVT share                           6.8% of the placed cells
===================================  =========================================

The worst path into each unit is listed below.

==============  ==========  ==============================================================
Unit            Slack (ps)  Path
==============  ==========  ==============================================================
u_cholesky      61.4        scale_entry_q5[25] -> u_scale_update.scale_low_q6[2][37]
u_gram          61.7        g_lane[0].u_lane.real_real_low[0] -> g_lane[0].u_lane.product_real[26]
u_factor_banks  81.6        u_gram.row[5] -> reserved[5]
u_factor_port   86.0        u_factor_banks.data_bank -> fac_data[6]
u_landing       166.6       beat_first -> g_bank[3].u_bank.u_macro
(top)           246.5       col_valid -> beat_valid
==============  ==========  ==============================================================

The slice is placed within the raised period with 61 ps (6%) to spare
before the clock tree, so the 10-cycle column step needs no change of the
RTL on this evidence. ``check_floorplan.py`` gave the same verdicts as in
run 003, with the chains at 1,340 to 1,344 flops.

What is unchecked
-----------------

As in run 003: no clock tree, routing or fast corner. The clock tree and
the hold buffers at the SRAM inputs will take part of the margin.
