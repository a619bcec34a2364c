.. ===========================================================================
.. 009_slice_route_raised.rst : slice routed at the raised period
.. ===========================================================================

==========================================
009 Slice at 986.43 ps, routed and retimed
==========================================

The specification asks that the slice meet 986.43 ps after placement and
repair before the RTL is frozen, and that the base close with margin
toward that period. Both were checked on the RTL of commit 80b5a63 with
the flow of record 008.

Routed at 986.43 ps
-------------------

``make slice-final-raised`` synthesized and laid out the slice at
986.43 ps with no setup margin beyond the period: 37,926 cells and 10,748
flops after synthesis, 52.9% at the floorplan, and 2,681 hold buffers
after the tree. Global routing ended with no overflow and detailed
routing with no violation. The figures below come from the flow's own
timing report at each stage, slow corner unless marked.

=======================================  ==========
Stage                                    WNS (ps)
=======================================  ==========
Placement and repair, ideal clocks       63.3
Clock tree and repair                    22.7
Global route                             27.5
Routed and extracted                     31.9
Routed and extracted, hold at SS / FF    24.9 / 8.9
=======================================  ==========

Base layout retimed at 986.43 ps
--------------------------------

The routed base layout that record 011 judged was timed again with
the period set to 986.43 ps, with its extracted SPEF, in one session a
corner (``flow/common/timing_report.tcl``)::

    u_cholesky.u_scale_update.imag_part_q8[0][27]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1146.60 1123.89   22.71 (MET)

================================  ============  ============
Figure                            1,017.25 ps   986.43 ps
================================  ============  ============
Setup WNS, SS (ps)                53.5          22.7
Setup TNS, SS (ps)                0.0           0.0
Hold WNS, SS / FF (ps)            25.0 / 9.2    25.0 / 9.2
================================  ============  ============

The base was repaired with a setup margin of 31 ps, so it keeps 22.7 ps
at the raised period, and the 10-cycle column step needs no change of the
RTL on this evidence. The worst path is the scale multiply of the
Cholesky engine.

What is unchecked
-----------------

Neither figure at 986.43 ps comes from the sign-off command, whose modes
hold the base period; the raised revision gets its own sign-off
configuration with the ECO. Both rest on the SRAMs' typical views and are
estimates where a path touches an SRAM.
