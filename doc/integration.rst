.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================
Irbid-CFE integration
=======================

Irbid-CFE is delivered as one hardened block (``cfe_top``) that contains four
hardened slices (``cfe_slice``). The SoC carries two instances, one per
100 MHz carrier. This note lists what the SoC must provide and what the block
guarantees at its pins.

1 Clocks
========

The SoC clock unit provides both clocks. The requirements on them are listed
below.

=======================  ===================================================================
Item                     Requirement
=======================  ===================================================================
clk                      983.04 MHz (base revision) or 1,013.76 MHz (raised revision)
axi_clk                  clk divided by two in the clock unit, rising edge on every other
                         rising edge of clk
Skew between the pins    at most 10 ps between the clk and axi_clk pins, in either direction
Shift mode               both clocks at 100 MHz, in phase, with scan_en held at 1
=======================  ===================================================================

The block has no divider and no synchronizer. Every path between clk and
axi_clk is timed as a synchronous path, and the block's constraints add the
10 ps pin skew to the setup and hold uncertainty of those paths. A larger skew
at the pins is not covered by the block's sign-off, and the block's timing view
does not show the internal paths between the two clocks.

2 Resets
========

``rst_n`` must be synchronous to clk and ``axi_rst_n`` synchronous to
axi_clk. ``rst_n`` must stay low for at least 16 clk cycles and
``axi_rst_n`` for at least 2 axi_clk cycles. Either reset can be applied alone
at any time. The edge-by-edge behaviour is in the interface description,
section "Reset timing".

3 Links
=======

Both wide links are valid/ready streams with a flop on the block side of every
pin. Two consecutive subcarriers on the estimator link must carry different
tags, because the block frames the stream on the tag. The estimator pins lie
on the west half of the south edge and the detector pins on the east half, in
the baseband spine's order.

4 Power
=======

The block's grid ends on M7 straps running north to south. The SoC grid must
feed every M7 strap at rows no more than 50 um apart; the block is signed off
with feed rows 43.4 um apart. Each SRAM is counted at 4 mW. The block is designed for
at most 2.0% static drop inside the top level and 1.0% inside each slice, so
the SoC grid above it must hold its own drop to the remainder of the 3% per
rail.
