.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================
Irbid-CFE integration
=======================

Irbid-CFE is delivered as one hardened block (``cfe_top``) that contains four
hardened slices (``cfe_slice``). The SoC carries two instances, one per
100 MHz carrier.

1 Revisions
===========

The block ships in two revisions, listed below. The raised revision is made
by a timing ECO round on the base's routed database and keeps the base's
RTL, function, outline, pins, SRAM macros and power grid.

========  ============  ===========  ============  ================================
Revision  clk           Period       axi_clk       Made by
========  ============  ===========  ============  ================================
Base      983.04 MHz    1,017.25 ps  491.52 MHz    the full flow
Raised    1,013.76 MHz  986.43 ps    506.88 MHz    timing ECO on the base's routed
                                                   database
========  ============  ===========  ============  ================================

The die is 465.264 x 217.080 um (run 019). ``cfe_top`` routes on M1 to M7
and the slices on M1 to M6. The sign-off command's frozen check found the
raised revision's ports, logic, clock tree, pins, pin order and outline
equal to the base's at both levels (runs 020 and 021), so one SoC floorplan
takes either revision. Only the clock frequency, the timing views and the
ECO's cells differ.

Release 1.1 signs off both levels in both revisions (run 033). Its grid
differs from release 1.0's inside the slices only, where the supply pins
are denser and wider (section 5.1). Release 1.2 keeps release 1.1's RTL,
outline, pins, macros and grid and adds spare gates to both levels
(section 9), and its two revisions are the base-layer databases of the
block. Release 1.3 is release 1.2 with one change of function made in
metal only: the input port's head-tag register is cleared by the core
reset (interface description, section 7.1). Its base layers, pins,
outline and slices are release 1.2's, so a SoC floorplan built for
release 1.2 takes release 1.3 unchanged. Every measured figure below
names the run that produced it.

2 Clocks
========

The SoC clock unit provides both clocks. ``axi_clk`` is ``clk`` divided by
two in that unit, and the block contains no divider and no synchronizer.
The requirements on the clocks are listed below.

===========================  ==============================  ==============================
Item                         Base                            Raised
===========================  ==============================  ==============================
clk                          983.04 MHz (1,017.25 ps)        1,013.76 MHz (986.43 ps)
axi_clk                      491.52 MHz (2,034.50 ps)        506.88 MHz (1,972.86 ps)
axi_clk phase                rises with every other rising   as base
                             edge of clk, high for one clk
                             period
Skew between the pins        at most 10 ps between the clk   as base
                             and axi_clk pins, either
                             direction
Uncertainty in sign-off      30 ps setup, 8 ps hold          as base
Shift mode                   both 100 MHz, in phase,         as base
                             scan_en switching between
                             shift and capture cycles
===========================  ==============================  ==============================

Every path between ``clk`` and ``axi_clk`` is timed as a synchronous path.
The constraints add the 10 ps pin skew to the uncertainty of those paths,
which therefore carry 40 ps for setup and 18 ps for hold. A larger skew at
the pins is not covered by the block's sign-off. The jitter of the SoC's
clocks must fit within the uncertainty that sign-off took on every path.

``clk`` enters in the middle of the north edge, above the channel between
``u_slice1`` and ``u_slice2``, and ``axi_clk`` at the west end of the north
edge (section 4.2). The pins are about 230 um apart, and the SoC's clock
tree must hold the 10 ps bound between them.

3 Resets
========

Both resets are synchronous and active low. The table below gives each
reset's clock, minimum low time and reach.

=============  ========  =========================  ========================  ==========================================
Reset          Clock     Minimum low time           Base / raised time        Clears
=============  ========  =========================  ========================  ==========================================
``rst_n``      clk       16 clk cycles              16.28 ns / 15.78 ns       input port, distributor, drain, output FIFO
                                                                              pointers, output port, flags, counters and
                                                                              the slices
``axi_rst_n``  axi_clk   2 axi_clk cycles           4.07 ns / 3.95 ns         the AXI4-Lite slave
=============  ========  =========================  ========================  ==========================================

After power-up both resets must be asserted with both clocks running, each
for at least its minimum time. They may be released in either order, and
later either one may be applied alone at any time. Neither reset clears the
noise RAM, whose contents are undefined after power-up. Every NOISE word
that the estimator's tags can address must therefore be written over
AXI4-Lite before the first subcarrier that uses it.

No port accepts a transfer while the logic behind it is in reset.
``est_ready`` and ``det_valid`` are low after the first clk edge that
samples ``rst_n`` low, and the AXI4-Lite ready outputs after the first
axi_clk edge, before the reset reaches the top's logic and the slices. A
record not yet taken on the detector link is lost.

After release the slices leave reset first and the ports last. The
estimator link takes its first beat 9 or 10 clk edges after the first edge
that samples ``rst_n`` high, and the AXI4-Lite slave its first access 10 or
11 edges after it. After ``axi_rst_n`` alone is released, the first
AXI4-Lite handshake can come two axi_clk edges after the first edge that
samples it high. The edge-by-edge sequence and the outcome of each transfer
cut by a reset are given in the interface description, section "Reset
timing".

4 Ports
=======

4.1 Budgets
-----------

The port budgets are the external delays that the block's constraints
assume, as shares of the port's clock period. An input arrives at most its
budget after the clock edge, and an output must be valid at the pin its
budget before the next edge. Both count from the mean clock arrival at the
block's port registers. The minimum delay is zero on every port, so an input
may change at the clock edge but never before it, and an output changes no
earlier than the edge. The budgets are listed below.

==============================  ======  ========  ======  ===========  ===========
Ports                           Dir     Clock     Share   Base (ps)    Raised (ps)
==============================  ======  ========  ======  ===========  ===========
est_data, est_tag, est_valid    in      clk       40%     407          395
est_ready                       out     clk       45%     458          444
det_data, det_valid             out     clk       45%     458          444
det_ready                       in      clk       50%     509          493
s_axi_*                         in/out  axi_clk   50%     1,017        986
rst_n                           in      clk       50%     509          493
axi_rst_n                       in      axi_clk   50%     1,017        986
scan_in/out[54:0]               in/out  clk       50%     509          493
scan_in/out[55]                 in/out  axi_clk   50%     1,017        986
scan_en                         in      clk       static  held at 0    held at 0
every port, shift mode          in/out  10 ns     40%     4,000        4,000
==============================  ======  ========  ======  ===========  ===========

In the functional mode ``scan_en`` must be held at 0, so no path starts at
it there and the scan rows time no path along the chains. The shift mode's
row binds the scan ports, ``scan_en`` among them: its change between shift
and capture cycles must arrive within 4,000 ps of the clock edge, and is
timed for setup at SS and for hold at SS and FF at every test enable. Every
input was timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output
with a 5 fF load. A weaker driver or a larger load takes time from the
budget. The values of
the mean clock arrivals are written as numbers into the hand-off
constraints (section 8). No run record gives them yet.

4.2 Pin order
-------------

Every signal pin is on M5, 0.024 um wide and 0.2 um deep, on the 0.048 um
track grid. The pins of each group are spread evenly over its span, in the
order below from west to east. The spans follow from the die of run 019.

===============  ===================  ======================================================  =====
Edge             Span (um)            Pins, west to east                                      Count
===============  ===================  ======================================================  =====
South            2.000 to 231.632     est_data antenna-major from antenna 0, each antenna's   274
                                      I bit b beside its Q bit b (est_data[32a+b], then
                                      est_data[32a+16+b], b = 0 to 15); then est_tag[0] to
                                      est_tag[15], est_valid, est_ready
South            233.632 to 463.264   det_valid, det_ready; then det_data from bit 0 up in    354
                                      the record's field order, each complex entry's I bit
                                      b beside its Q bit b
North            0.500 to 15.628      axi_clk, axi_rst_n, scan_in[55], scan_out[55]; then     110
                                      the s_axi_* ports from awaddr to rready, each bus
                                      from bit 0
North            230.068 to 246.068   scan_in[48] to [54], scan_en, clk, rst_n,               17
                                      scan_out[48] to [54]
North            16 um over the       scan_in[12i+k] beside scan_out[12i+k], k = 0 to 11      24
                 centre of slice i                                                            each
===============  ===================  ======================================================  =====

The estimator and detector pins follow the baseband spine's order,
antenna-major and I/Q bit-interleaved, with the estimator west of the
detector. Both handshakes lie near the middle of the south edge. The AXI4-Lite ports leave
in the order awaddr, awvalid, awready, wdata, wstrb, wvalid, wready, bresp,
bvalid, bready, araddr, arvalid, arready, rdata, rresp, rvalid and rready.
The exact pin places stand in the hand-off LEF.

4.3 Links
---------

Both wide links are valid/ready streams with a flop on the block side of
every pin. ``est_ready`` and ``det_valid`` are flop outputs, and
``det_ready`` reaches only flops. Two consecutive subcarriers on the
estimator link must carry different tags, because the block frames the
stream on the tag. The estimator link takes one beat in every clk cycle
while the block has room.

5 Power
=======

5.1 Grid and feed points
------------------------

The block has one supply pair, VDD and VSS. Its grid ends on M7 straps
0.544 um wide, which run north to south in VDD and VSS pairs at a 2.16 um
pitch. They cross the slices whole and join each slice's supply pins, M6
straps 0.416 um wide with two of each net every 5.4 um, through V6 arrays
wherever they cross them. The SoC grid must feed every M7 strap from rows that run east to
west above M7, no more than 50 um apart (the specification's, section 15).
The drop analysis feeds the straps at points where the rows cross them,
never along whole straps.

The block is signed off with the feed points below, which
``flow/cfe_top/feed_points.py`` places where rows at the SoC grid's pitch
cross the straps (``signoff/cfe_top.sources.toml``, checked against the
rebuilt file in run 033). Every point lies on a strap of its own net.

=========  ==========================================  =============================
Net        Rows (y, um)                                Points on each row
=========  ==========================================  =============================
VDD        21.708, 65.124, 108.540, 151.956, 195.372   214, x 2.080 to 462.160
VSS        21.708, 65.124, 108.540, 151.956, 195.372   214, x 3.160 to 463.240
=========  ==========================================  =============================

The script takes a row pitch of 45 um and spreads as many rows as that
needs evenly over the die's height, which gives five rows 43.416 um apart.
The drop figures below hold for these points. A row pitch above 43.416 um, up to the
specification's 50 um, has not been analysed.

5.2 Drop shares
---------------

The static drop is allowed 3% of the supply per rail, counted from the feed
points, which the analysis holds at the ideal supply. Because the drops of
the two levels add, the 3% is shared out between them as listed below. The
base closes under a lower goal, so that the frozen grid also holds the
raised revision's higher power.

=============  ========  ==========  =============================
Level          Share     Base goal   Applies to
=============  ========  ==========  =============================
cfe_slice      1.0%      0.95%       each slice, its pins ideal
cfe_top        2.0%      1.90%       the top, down to the slice
                                     pins and its own cells
=============  ========  ==========  =============================

The block takes the whole 3%. The drop of the SoC grid down to the feed
points is not part of it and must stay within the SoC's own budget.

5.3 Power and drop
------------------

Power is computed by the sign-off command at the typical corner, on the
activity of the testbench's sustained workload, with 4 mW counted for every
SRAM. It rests on the SRAMs' typical views, so every power and drop figure
here is an estimate. The slice's figures in releases 1.2 and 1.3, with the
spare groups, are listed below.

==============================  ==================  ==================
Figure                          Base                Raised
==============================  ==================  ==================
Power at the workload           74.2 mW (037)       75.8 mW (037)
Static drop, VSS / VDD          0.47% / 0.45%       0.48% / 0.46%
                                (037)               (037)
==============================  ==================  ==================

The top level's figures, which include its four slices, are listed below.

==========================================  ==================  ==================
Figure                                      Base                Raised
==========================================  ==================  ==================
Power at the workload                       370.4 mW (037)      377.9 mW (037)
Drop, sign-off analysis, VDD / VSS          1.18% / 1.19%       1.20% / 1.21% (037)
                                            (037)
Drop, distributed check, VDD / VSS          1.087% / 1.040%     1.087% / 1.040%
                                            (037)               (037)
Drop at the slice pins, with the slice's    0.58% (037)         0.60% (037)
own drop
==========================================  ==================  ==================

The sign-off command's drop analysis takes each slice's power at one column
in the slice's centre, so the slice's pins and the M7 straps nearest that
column carry a whole slice's current. Release 1.0's slice pins lost half of
the 2.62% that it read there, and release 1.1's read 1.18% (run 032). A
slice draws its current across the whole width of its straps. The
project's distributed check (``make top-ir-distributed``) uses the same
solver, resistances and feed points with each slice's power shared over 24
columns of its straps. It takes the top's own cells at 20% input activity
rather than the workload's.

6 Scan
======

Scan runs in the shift mode, with both clock pins at 100 MHz in phase,
``scan_en`` at 1 for shift cycles and at 0 for a capture cycle. In the
functional mode ``scan_en`` must be held at 0, as the functional
constraints assume. No chain mixes clk and axi_clk flops,
and clock gates take ``scan_en`` on their test enable. The chains are
listed below.

==================  ========  =====================================  ===================
Chains              Clock     Flops per chain                        Pins (section 4.2)
==================  ========  =====================================  ===================
0 to 47             clk       892 to 896 (run 033)                   over slice i for
                                                                     chains 12i to 12i+11
48 to 54            clk       755 to 759 (run 033)                   mid-north, beside clk
55                  axi_clk   89 (run 033)                           with the AXI4-Lite
                                                                     pins
==================  ========  =====================================  ===================

The chains of slice i pass straight through the top level. The
specification allows 1,000 flops a chain. The shift simulation of run 022
passed through all 56 chains, with at most 896 flops on any of them, and was
repeated in runs 026 and 033.

7 Timing
========

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation, 10% on the SRAM macros, whose views are typical only,
and the uncertainties of section 2. Paths that touch an SRAM are therefore
estimates. The slice's results are listed below.

==============================  ===================  ===================
Figure                          Base                 Raised
==============================  ===================  ===================
Setup slack, SS                 +68.3 ps (032)       +37.4 ps (033)
Hold slack, FF                  +10.1 ps (032)       +10.1 ps (033)
Sign-off verdict                SIGNOFF PASS (032,   SIGNOFF PASS (033)
                                033)
==============================  ===================  ===================

The top level's results are listed below. Its slices are timed by their
Liberty views there, and the flat timing of both levels between registers
is given beside them.

==============================  ===================  ===================
Figure                          Base                 Raised
==============================  ===================  ===================
Setup slack, SS / TT / FF       +34.8 / +183.5 /     +16.3 / +168.1 /
                                +245.8 ps (033)      +230.3 ps (033)
Hold slack, SS / TT / FF        +31.4 / +20.5 /      +31.4 / +20.5 /
                                +12.4 ps (033)       +12.4 ps (033)
Port register skew, SS, clk     22.4 ps (033)        22.4 ps (033)
Flat setup, SS / hold, FF       +43.03 / +10.06 ps   +12.21 / +10.11 ps
                                (033)                (033)
Sustained workload              98.3 per us (033)    101.38 per us (033)
Sign-off verdict                SIGNOFF PASS (033)   SIGNOFF PASS (033)
==============================  ===================  ===================

The workload figures are the factorizations per microsecond of the
testbench's sustained workload, as the sign-off command recorded them for
these runs in ``runs/signoff.csv``. The top also keeps 4 tracks of
global-route overflow in its south strip, with a clean detailed route
(run 032).

8 Hand-off views
================

``make handoff`` builds both revisions of both levels and writes their
views into ``build/handoff/<revision>/<level>/`` (``base`` and ``raised``,
``cfe_top`` and ``cfe_slice``), from the final databases of the flow and
of the ECO rounds. Each folder holds the files listed below.

==============================  ==================================================================
File                            Contents
==============================  ==================================================================
``LEVEL.gds``                   the layout; the top's holds the slices of the same revision. The
                                kit has no layout for its SRAMs, so they are empty cells
``LEVEL.lef``                   the abstract
``LEVEL_slow.lib``,             timing views at SS, TT and FF, each written in a session with that
``LEVEL_typical.lib``,          corner alone loaded, from the shift mode's constraints without their
``LEVEL_fast.lib``              driving cells; these leave ``scan_en`` free and time every path
``LEVEL.v``, ``LEVEL.spef``     the final netlist and its extracted parasitics
``LEVEL.func.sdc``,             the constraints of each mode, standing alone
``LEVEL.shift.sdc``
``MANIFEST.sha256``,            the SHA-256 of every file (``sha256sum -c MANIFEST.sha256``), and the
``manifest.json``               commit, the run and the databases that the folder was made from
==============================  ==================================================================

The block's own constraints take the mean clock arrival at the port
registers from the sign-off command's helper. The hand-off SDC holds
those arrivals as numbers instead, early and late at each corner, each
with a comment naming the register and database that it was measured
on, and it takes the corner from the environment variable
``CFE_CORNER`` (``slow``, ``typical`` or ``fast``). The functional SDC
fixes the revision's clock period.

``make handoff-check`` reads each folder's LEF, one corner's Liberty and
the hand-off SDC into a new timing session, under a netlist that only
instantiates the block, with clocks propagated, and times every port at
each corner in both modes. It then compares the top's port slack with the
sign-off runs of both revisions. In the functional mode inputs agree
within 5.6 ps (run 041), inside the check's 15 ps tolerance, and the mean
clock arrivals within 6.1 ps. Outputs read 38 to 86 ps worse from the
views, because sign-off removes the pessimism of the clock tree that the
launching register shares with the port's reference register, and a
number in the SDC cannot carry that credit. The views therefore err on
the safe side at outputs, and the check allows them up to 100 ps below
sign-off. In the shift mode ``scan_en``'s setup reads 8.1 to 24.8 ps
worse from the views than at sign-off, and the check fails at SS and TT.
The views carry the flow's extraction, which gives the 850 ps path from
``scan_en`` to the slices' pins about 25 ps more delay than sign-off's
own, so they err on the safe side there as well.

The SoC's own timing of these ports should use the hand-off views of the
revision that it integrates. ``make signoff`` must run before ``make
handoff-check``, which reads the sign-off runs from ``build/signoff``.

9 Spare cells and metal changes
===============================

From release 1.2 on, both levels carry spare gates for late changes of
function in metal only. Each group holds 20 RVT cells (four AND2x2, two
each of OR2x2, NAND2x1, NOR2x1, INVx2, BUFx4f and DFFHQNx1, one each of
XOR2x1, AOI22x1 and OAI21x1) and a TIELOx1 that ties every input. A slice
holds 71 groups on a 15 um grid and the top 77 on a 20 um grid over the
south strip, the west column and the north margin (specification, section
16). The spare outputs are open and the spare flops' clock pins are tied
low, so the spares load no clock and join no scan chain. They never
switch, and their leakage is part of the power figures of section 5.3.

A metal change reconnects spares and reroutes the changed nets on the
routed database of each revision. Every cell keeps its master and place,
fill and taps included, so only the metal and via masks change. The
block's pins, outline and abstract stay as they are, but its netlist,
SPEF and timing views are new, and the SoC takes the hand-off views of
the release that it integrates. A flop used from a spare group takes the
nearest leaf net of its own clock on its clock pin, so the clock tree's
balance at the other registers stands.

Release 1.3 used 16 AND2 and one OR2 from four groups of the top's south
strip (run 036). Its hand-off (``make handoff``) holds release 1.2's
slices and release 1.3's top for each revision. ``make handoff
HANDOFF_RELEASE=1.2`` writes release 1.2's into ``build/handoff_1.2``.
