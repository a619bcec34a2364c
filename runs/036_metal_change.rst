.. ===========================================================================
.. 036_metal_change.rst : head-tag reset in metal on release 1.2's top
.. ===========================================================================

================================================
036 Head-tag reset made in metal (release 1.3)
================================================

Release 1.3 clears the input port's head-tag register on core_reset
(specification, sections 2.1 and 16.5) on each revision of release 1.2's
routed top. make rebuilds release 1.2's four databases, compares their 12
netlist, DEF and GDS hashes with ``eco/release_1_2.sha256`` (``make
release-1.2-check``), and then runs ``eco/head_tag_metal.tcl`` on each
revision (``eco/metal.mk``).

The change
----------

The script found the register's 16 flops, the three clock gates
(``u_input_port.clockgate$_79`` to ``_81``) that clock them and nothing
else, their shared enable ``u_input_port._0125_``, and the core reset's
buffer tree behind ``u_reset_ctrl.core_reset_q``, 34 nets of which 15 carry
the reset and 19 its inverse. Because the flops are gated, clearing D alone
would not clear them, so the enable takes the reset as well. Each flop's D
gets an AND2 of its old D net and the nearest inverted reset, and the
gates' enable an OR2 of the old enable and the nearest true reset: 16 AND2
and one OR2 from four groups, 17 new connections to 43 nets, no cell
added, removed, moved or resized. The table below gives the base
revision's spares; the raised revision took the same ones.

==========================  ===================  ========  ==========================
Flop or gate                Spare                Distance  Setup at 1,017.25 ps
==========================  ===================  ========  ==========================
head_tag_q[5], [7], [14],   spare_10_1_and2_*    3.9 to    +43.9 to +50.1 ps
[15]                                             7.0 um
head_tag_q[8], [9], [10],   spare_10_0_and2_*    13.8 to  +35.8 to +42.3 ps
[12]                                             14.8 um
head_tag_q[0], [1], [3],    spare_10_2_and2_*    13.3 to  +30.8 to +37.9 ps
[13]                                             19.7 um
head_tag_q[2], [4], [6],    spare_11_1_and2_*    15.9 to  +32.1 to +49.7 ps
[11]                                             21.6 um
clockgate$_79 to _81        spare_10_1_or2_1     2.5 to    +146.6 to +182.4 ps
                                                 6.0 um
==========================  ===================  ========  ==========================

The changed paths were timed before and after, at each corner in a session
of its own, on the extracted parasitics (``paths.txt`` in each revision's
folder). The worst of each kind is below.

==========================  =================  =================  =================  =================
Endpoints                   Setup, base        Setup, raised      Hold, base         Hold, raised
                            (1,017.25 ps)      (986.43 ps)        (FF)               (FF)
==========================  =================  =================  =================  =================
16 flops' D, before         +80.3 ps           +61.8 ps           +39.3 ps           +39.3 ps
16 flops' D, after          +30.8 ps           +11.3 ps           +67.1 ps           +67.1 ps
3 gates' enable, before     +193.8 ps          +175.3 ps          +46.7 ps           +46.7 ps
3 gates' enable, after      +146.6 ps          +128.0 ps          +62.3 ps           +62.4 ps
==========================  =================  =================  =================  =================

Each AND2 costs its data path 35 to 85 ps. The flops' data comes from the
estimator inputs through the base's hold buffers, so the raised revision
keeps only 11.3 ps on head_tag_q[13].

Tries
-----

Held wires. With every other net under dont_touch, the router still moved
jogs of three held nets (``net2686``, ``net3456``, ``net4666``) to make way,
which ``eco/held_wires.py`` reported. With every other net's wiring marked
fixed for the route, no held net's wiring changed, and the check passes on
both revisions: 43 nets listed as changed, every other net, the supply
wiring and all 121,454 components as in release 1.2.

Choice of spares. The nearest free AND2 to each flop in bit order left the
raised revision at -4.4 ps on head_tag_q[14] (own timing), since the
flops with the least slack got spares 19 to 20 um away. Choosing in order
of slack, nearest first, gave 0.0 ps. Choosing in order of slack, each the
spare with the least detour between the data's driver and the flop, gave
+11.3 ps and is kept.

Polarity. The first script traced the reset tree with the buffers, not the
inverters, flipping polarity, and took the inverted reset for the OR2.
Equivalence checking of the changed netlist against the patched RTL found
it: the netlists differed, first at the slices' ``col_tag[14]``. With the
trace corrected both revisions are proved equal to the patched RTL
(``make metal-equivalence``).

Checks
------

``make spare-check-r13`` holds each revision's spares to release 1.2's,
with the 17 used cells named: all pass, and the tie nets of the four groups
used lost 8 or 10 pins each. The testbench's head-tag check (``make
r13-head-tag``) fails on release 1.2's RTL with 2,752 failures in 25 core
resets, and on a copy cleared by rst_n with 12, and passes on the patched
copy in every reset test. No port shows the register while the input buffer
is empty, so that check is bound into the RTL and runs on RTL only; the
sign-off benches, which run on the netlists too, do not see it, and a
mutant of the new reset would survive them.
