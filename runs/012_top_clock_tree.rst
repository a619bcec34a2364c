.. ===========================================================================
.. 012_top_clock_tree.rst : top-level clock tree against the slices
.. ===========================================================================

=============================================
012 Top level, clock tree against the slices
=============================================

The top RTL of commit 80b5a63 went through ``make top-cts`` and ``make
top-final`` at 1,017.25 ps with 6 threads, on the routed slice's views
(``build/cfe_top/slice_routed``, copied from the slice flow's views of the
routed base slice of run 008). Each view was written from the routed slice
in a session of its own corner, so the slice side of every boundary path
is that of the routed slice and carries the slice's own clock tree:
203 to 275 ps from its clk pin to its registers at the slow corner. The
figures below are the flow's own reports (``timing_corner.tcl``, one
corner a session) unless they are marked as sign-off's.

Cause
-----

The tree builder balanced the top's registers against the slices'
insertion delay as their views state it, which put clk's registers at
478 ps at the slow corner and the slices' pins at 214 to 222 ps. The
axi_clk tree of 89 flops was built on its own and ended at 136 to 139 ps.
Both clocks leave the SoC aligned, so every path between them lost or
gained some 340 ps. rst_n, budgeted from clk's mean arrival (513 ps with
the derate), reached the AXI4-Lite slave's state flops, clocked at
120 ps, 182.0 ps too late at the slow corner, and hold repair padded
every axi_clk to clk path by the same 340 ps, which then failed setup
into the noise RAM (-28.1 ps at its write enable).

The SRAMs, taken off the macro tree and hung on leaves of the register
tree, arrived 20 to 60 ps after the registers. Their inputs need 50 ps of
hold at every corner, so about 900 SRAM inputs took hold buffers (2,971
at the tree in that run), and the padding cost the setup of the same
paths: the noise RAM's address had 13.7 ps left after routing.

Once routed, the flops behind the AXI4-Lite slave's clock gates were
62 ps behind the slave's other flops, although the tree's estimate read
them alike. Each gate drove its five to seven flops through a BUFx16f,
and the gated flops include the write data's port registers, so the
inputs failed hold (-82.0 ps at SS, -47.8 ps at FF on ``s_axi_wdata`` and
``scan_in[55]``) and the registers stood outside the sign-off window of
their clock's mean arrival.

Fix
---

``post_cts.tcl`` now does four things behind the tree, before the
constraints are read again for repair:

* Each SRAM gets a branch of its own, BUFx12f buffers at most 40 um
  apart, from the tree net whose arrival lands it 80 ps (slow corner)
  ahead of the registers' mean, moving up the tree while it arrives late.
* The slave's clock gates drive their flops without the buffer.
* axi_clk gets buffers ahead of its tree until its registers' mean
  arrival meets clk's (12 BUFx4 in the final run, 1.0 ps apart).
* Hold is no longer repaired on the tree's estimate, which took 2,000 to
  3,000 hold buffers there that the global routes did not need. It is
  repaired on the global routes and again on extracted parasitics (run
  013).

The arrivals are listed below at the slow corner unless stated, from the
first tree to the final one.

=================================  ============  ============  ============
Figure                             First tree    axi_clk       Final
                                                 delayed       (routed)
=================================  ============  ============  ============
clk registers, mean                478.0 ps      478.1 ps      504.0 ps
clk registers, mean at FF          265.4 ps      265.4 ps      282.7 ps
axi_clk registers, mean            139 ps        485 ps        --
SRAM clock pins                    --            500 to 538    327 to 426
Slice clk pins                     214 to 222    214 to 222    234 to 237
Slice clk pins at FF               122 to 134    122 to 134    138 to 142
Setup WNS after the tree           -182.0 ps     68.8 ps       15.8 ps
Hold WNS at FF                     6.3 ps        10.0 ps       13.5 ps
=================================  ============  ============  ============

The final column is the routed, extracted layout of run 013. The slice's
own sign-off puts its registers 266.5 ps behind its clk pin at the slow
corner and 150.5 ps at the fast one, so the slices' registers sit at 500
to 504 ps and 288 to 293 ps, against the top's 504.0 and 282.7 ps. The
noise RAM's branch of 8 buffers from the root arrives about 100 ps earlier
once routed than the estimate gave, at 327 ps, which its 218 ps clock to
output still covers in hold.

What is unchecked
-----------------

Flat timing over both levels was not run, so the boundary paths rest on
the slices' views as given. axi_clk is balanced at the slow corner only,
and sign-off reads it 22 ps ahead of clk at the fast corner. The SRAMs'
views are typical only, so every SRAM figure is an estimate.
