.. ===========================================================================
.. design_review.rst : plan review findings and their cover
.. ===========================================================================

=====================
Plan review findings
=====================

The plan was reviewed before design work by reading it against the
requirements. Each finding below was worked as a concrete case through the
plan, and the plan was changed where the table says so. The last column names
the testbench run, assertion or flow run that covers the finding. Runs are
named as in ``tb/README.rst`` and records as in ``runs/``.

1 First review
==============

The table below lists the findings of the first review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Beats A0 and A1 are taken, rst_n is asserted and the estimator still
       holds A2. With framing by count, A2, A3, B0 and B1 become one record
       under A's tag and every later record is shifted by two beats.
     - high
     - Framing on the tag (specification section 4.3). A changed tag starts a
       new subcarrier and cancels the partial one in its slice, and the fourth
       beat commits.
     - bench run ``test=resets``: rst_n at beat offsets 0 to 3, and run
       ``test=framing``: a dropped and a duplicated beat, each later record
       checked against the model.
   * - R2
     - est_ready is a flop and is still high on the first edge that samples
       rst_n low, so a beat is accepted on the edge that clears the skid
       buffer. The AXI4-Lite readies stay high for one or two clk cycles of
       rst_n, and on release the top leaves reset before the slices.
     - high
     - The ready flops take the reset on the first sampling edge. The logic
       behind them takes a copy at the next axi_clk edge and then the reset
       pipeline. On release the slices leave reset first and the readies rise
       last (specification section 2.1, interface description "Reset
       timing").
     - bench run ``test=reset_phase``: rst_n asserted and released on both
       clk phases with every valid held high.
   * - R3
     - The ten-stage loop loses 308 ps at 986.43 ps. With under 31 ps of
       slack at the base period, the raise needs more changed cells than the
       4% allowance, and the eight-cycle loop is an RTL change that the freeze
       forbids.
     - high
     - The RTL is pipelined for the raised period, and the slice is placed at
       986.43 ps before freeze. The eight-cycle loop is adopted before freeze
       if the ten-cycle one misses.
     - runs 004 (slice placed at 986.43 ps, +61.4 ps), 009 (routed at
       986.43 ps, +31.9 ps) and 014 (raised revision signed off).
   * - R4
     - A clk-rate event pulse launched on an even clk edge is high only until
       the next clk edge, so axi_clk never samples it. A counter on axi_clk
       reads 32 after a burst of 64 records.
     - medium
     - Every flag and counter lives in the clk domain. The AXI4-Lite slave
       reads a snapshot and clears through a registered request that acts
       once (specification section 9.2).
     - bench run ``test=counters``: single events on both clk phases, events
       in adjacent cycles and a 64-record burst, with exact counts.
   * - R5
     - The plan budgeted axi_rst_n against clk at 509 ps. It belongs to
       axi_clk, and a clk flop sampling it would be hidden.
     - medium
     - axi_rst_n is constrained against axi_clk (1,017 and 986 ps) and
       reaches only axi_clk flops.
     - early sign-off run of the top, whose sdc check holds each port to its
       clock's budget (CI).
   * - R6
     - A slice closed at 0.99% static drop reaches about 1.01% at the raised
       workload's power on the frozen grid, over its 1.0% share.
     - medium
     - The base closes at 0.95% in a slice and 1.90% at the top at most, and
       the drop is also checked at the raised period's activity before
       freeze.
     - release 1.1: the slice reads 0.48% at the base (run 032) and
       0.49% at the raised period, and the top 1.19% and 1.22% under the
       sign-off analysis, which takes each slice's power at its centre
       (run 033). Release 1.0's top read 2.62% there and stayed open (runs
       024 and 029), until the slice's M6 pins were revised (run 032).
       The project's distributed check (``make top-ir-distributed`` and
       its raised variant) reads within the same goals (run 033).
   * - R7
     - About 4,500 scan flops and 25,500 other cells fill 61% of the first
       80 x 128 um slice.
     - medium
     - The slice is planned at about 86 x 138 um and the die at about
       395 x 180 um, and the outline is fixed at freeze from measured areas.
     - runs 001 (cell areas per unit) and 003 (52.9% at the floorplan).
       The measured slice is 103.464 x 164.970 um.
   * - R8
     - A scale issued four cycles after a diagonal step would meet it on a
       shared multiplier, slip a round, and let a later subcarrier finish
       first.
     - medium
     - Every instruction passes the same ten stages at the same offsets, and
       the multipliers are dedicated to their stages.
     - RTL assertion in the Cholesky engine that no two instructions occupy
       one stage, and bench run ``test=workload`` checking record order.
   * - R9
     - With one read a bank a cycle and two antennas a word, C = 3 reaches 27
       cycles only by holding operand words, about 512 flops that the size
       estimate left out.
     - medium
     - A third column is estimated at about 3,000 cells. C is set by the cell
       count within 2 to 3.
     - run 001 (37,386 cells at C = 2, 43,404 at C = 3; C = 2 chosen),
       and bench run ``test=workload`` printing 98.3 per us.
   * - R10
     - Slices use M1 to M6 and the top's M7 runs north to south, so scan_en
       to four slices, and axi_clk and axi_rst_n from a north-middle pin to
       the west column, had no path east to west.
     - medium
     - A north margin of about 6 um carries the east-west top nets, and
       axi_clk and axi_rst_n have their pins above the west column.
     - runs 013 and 019: no overflow in the north margin. One track
       remains in the south strip (run 019), listed in
       ``signoff/pending``; three placements and floorplans tried in run
       024 moved it and did not remove it. None of the grid changes of
       run 029 added overflow in the north margin.

2 Second review
===============

The cases below came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - B loses a beat and is cancelled, and C starts in the next slice while
       the drain still waits at B's slice. The output becomes A, F, C, D, E
       or stalls, where A, C, D, E, F is right.
     - high
     - The rotation advances only when a subcarrier commits. A cancelled
       subcarrier's successor restarts in the same slice and overwrites the
       partial entry (specification section 4.3).
     - bench run ``test=framing``: a lost beat in mid-stream, record order
       against the model.
   * - S2
     - clk and axi_clk reach the block on separate pins. An axi_clk to clk
       path signed off at zero hold slack fails by 12 ps if the SoC delivers
       axi_clk 20 ps early, and the block's timing view does not contain the
       path.
     - medium
     - The integration notes bound the skew between the two clock pins, and
       the constraints add that bound to the setup and hold uncertainty of
       every path between clk and axi_clk.
     - the 10 ps skew in the top's constraints, held by its early
       sign-off run in CI, and the integration notes.
   * - S3
     - The pre-freeze check lets the slice come within 5% of 986.43 ps, so a
       ten-cycle loop at 1,030 ps passes, although it misses even the base
       period and leaves the raise to an ECO that cannot recover it.
     - medium
     - The slice must meet 986.43 ps after placement and timing repair, or
       the eight-cycle loop is adopted. Before the base database is frozen,
       its misses at 986.43 ps are checked against the 4% allowance.
     - runs 004, 009 and 014: the slice meets 986.43 ps after placement
       and after routing, and its ECO round changed 0.04% of its cells.

3 Grid revision review
======================

The plan's grid revision for release 1.1 was read against the requirements
and against the drop analysis's case of a slice's current entering at its
centre. The cases below came from that reading and from a resistor model
of that case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - With release 1.0's feed points held as fixed coordinates, a uniform
       M7 pitch of 1.232 or 1.44 um leaves only 22 or 24 of the 48 VDD
       points over a slice on a VDD strap. The rest land on VSS straps or
       in gaps, and the top reads 2.11 to 2.16% even with 0.544 um M6
       straps.
     - high
     - The SoC grid's five rows are fixed, and every M7 strap of a net is
       fed where it crosses a row, so a denser grid gets more points on the
       same rows. The integration notes give the rows, not the points. One
       die-wide pattern is used over the slice row, because a pattern drawn
       from each slice's edge shifts by 1.152 um from slice to slice
       against the die's pitch.
     - run 032: the feed points of both attempts counted by net (1,070 and
       1,822 a net) and every one found within the width of a strap of its
       own net by ``flow/cfe_top/check_floorplan.py``, which was seen to
       fail on a point moved onto the other net's strap.
   * - G2
     - The plan allowed "wider or more" M6 straps in the slice. By the
       model, 0.416 um straps alone read 2.17%, and 1.99% with added M7
       straps, over the 1.90% goal.
     - medium
     - The plan names changes with margin: one 0.544 um strap of each net
       every 10.8 um, two 0.288 um straps, or two 0.416 um straps if the
       slice's M6 demand allows. The slice's M6 overflow is read at global
       route before its base is closed.
     - run 032: two 0.416 um straps of each net every 5.4 um took 13% of
       the slice's M6 resource with no overflow, the slice read 0.48%, and
       the top 1.18% on VDD and 1.19% on VSS at the base; run 033 gives
       both revisions' sign-off runs.

4 Spare cell and metal-only change review
=========================================

The plan's spare groups for release 1.2 and its first metal-only change for
release 1.3 were read against the requirements, the project's RTL, flow
settings and run records, the kit's LEF and Liberty and the sign-off
command's notes. The plan was changed as each fix says. F1 was found in the
raised top's round of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The change edits rtl/top/cfe_input_port.sv in place. make from a
       clean checkout then lays out a new base from the changed RTL, so
       release 1.2's databases, the frozen start, exist nowhere, and the
       metal script finds a register that already has its reset.
     - high
     - rtl/ and the scripts stay release 1.2's and make rebuilds its
       databases. The RTL and test change is ``eco/head_tag_reset.patch``,
       applied to a copy for synthesis, the testbench and equivalence.
       make compares the rebuilt databases with ``eco/release_1_2.sha256``
       before any metal script runs.
     - run 037: the netlist, DEF and GDS hashes of release 1.2's four
       databases recorded, and matched by ``make release-1.2-check`` in a
       clean clone's ``make all``, whose release 1.3 databases were those
       of the working build. Run 038: ``make signoff`` from a clean
       checkout of commit 12c3e4d rebuilt release 1.2 identical to its
       record (12 files) before the metal change, and signed off release
       1.3's base top.
   * - S2
     - The group held xp-strength masters that the layout's don't-use list
       bars for poor pin access, and only two AND2. Clearing 16 bits took
       eight groups, the farthest 40 to 50 um from the register.
     - medium
     - Groups of x1 and larger masters with four AND2x2, on a uniform grid
       not sized for a known change.
     - run 036: each spare's distance to its flop (4 to 22 um) and the
       changed paths timed before and after at both periods (worst
       +30.8 ps at 1,017.25 ps, +11.3 ps at 986.43 ps).
   * - S3
     - One TIELOx1 ties a whole group (37 pins), and about five groups with
       their tie nets fell in the south strip's band that overflowed by 4
       tracks. The band varies from 1 to 5 tracks with placement alone, so
       a bar of "no more than 4" would pass or fail on placement.
     - medium
     - The counts are corrected, the band gets no group, and release 1.2
       is judged on a clean detailed route with its global-route overflow
       recorded against release 1.1's.
     - run 035: the top's global route with the groups drawn on the
       congestion map (5 tracks, 11 with the band's edge at the banks'
       top) and a detailed route with no violation.
   * - S4
     - One configuration has one frozen start. Against release 1.2's raised
       database, keeping logic fails on the new gates, and without logic
       the share reads 0%. Against release 1.3's base, base_layers fails on
       the raise's own buffers.
     - medium
     - The raised release 1.3 has two configurations: base layers, pins and
       outline against release 1.2's raised top
       (``signoff/cfe_top_r13_eco.toml``), and logic, clock tree and the 4%
       goal against release 1.3's base
       (``signoff/cfe_top_r13_eco_share.toml``). Both must pass.
     - run 037: both configurations' whole sign-off runs.
   * - S5
     - The plan cleared head_tag_q with rst_n, a cycle ahead of the rest of
       the input port. With beats 0 to 2 of a tag held and beat 3 offered
       on the first edge that samples rst_n low, the distributor sees a tag
       change and stages a beat to a slice that is reset only later.
     - low
     - head_tag_q clears on core_reset with the rest of the input port.
     - bench run ``test=head_tag`` with its bound check
       (``make r13-head-tag``): core resets at each beat offset, seen to
       fail on release 1.2's RTL and on a copy cleared by rst_n, and
       passing on the patched copy (run 036).
   * - F1
     - The raised top's round of release 1.1 added 131 hold buffers with a
       hold margin of zero, while its own timing read +12.5 ps of hold and
       sign-off +12.4 ps before and after.
     - low
     - The router's repair pads ends that meet hold narrowly unless the
       margin is below zero. Both rounds repair hold to 1 fs under zero.
     - run 034: the rounds on release 1.1's bases add 0 cells for 131
       (top) and 8 (slice), and on release 1.2's bases 0 and 0.
