.. ===========================================================================
.. 035_spare_cells.rst : spare groups in both levels, release 1.2 layouts
.. ===========================================================================

===================================================
035 Spare groups in both levels (release 1.2)
===================================================

Release 1.2 adds the spare groups of the specification's section 16 to both
levels and keeps release 1.1's RTL, outline, pins, macros, supply grid and
feed points. ``flow/common/spare_cells.tcl`` lays one group in each tile of
a grid that has room for it in two rows, at the free point nearest the
tile's centre, after the scan stitch of global placement
(``flow/cfe_slice/post_global_place.tcl``,
``flow/cfe_top/post_global_place.tcl``), and holds the cells and tie nets as
dont_touch.

Slice
-----

The 15 um grid gave 71 groups, 1,420 cells and 162.5 um2 (2.09% of the
placed cell area). The slice routed with no violation and no global-route
overflow, with M6 at 20.1% of its resource as in release 1.1.

Top
---

The first grid kept groups out of the slices, their channels and the band
between the output banks and the slices from the banks' top edge up. It
laid 86 groups, ten of them at the top of the bank level, and global
routing overflowed by 11 tracks on 11 gcells of the band, against release
1.1's 4 (``035_top_congestion_first.png``). The band's logic fills the gaps
between the banks' upper halves, and groups there push it up into the band.
The second grid (commit 879ed52) keeps the band clear from the banks'
mid-height up, and laid 77 groups, 1,540 cells and 176.3 um2.

The table below compares the top with release 1.1's (run 033). Slacks are
the flow's own, from the routed databases at each corner in a session of
its own.

=================================  ===============  ===============  ===============
Top                                Release 1.1      First grid       Second grid
=================================  ===============  ===============  ===============
Spare groups                       --               86               77
Global-route overflow (tracks)     4                11               5
Overflow in the band               4                11               4
Router violations                  0                0                0
Setup at global route              +46.1 ps         +86.1 ps         +35.6 ps
Setup, routed (SS)                 +22.5 ps         +46.7 ps         +40.8 ps
Hold, routed (FF)                  +12.5 ps         +12.3 ps         +10.7 ps
=================================  ===============  ===============  ===============

The second grid's overflow is 4 tracks in the band under u_slice2, one
track over capacity on each gcell, and 1 track in the strip's west half.
The picture below draws the south strip with the spare groups in red and
the gcells that overflowed in magenta (``make pictures``).

.. image:: 035_top_congestion.png
   :width: 1000
   :alt: south strip of the top with spare groups and overflowing gcells

The floorplans with the groups are ``035_top_floorplan.png`` and
``035_slice_floorplan.png``.

Failures on the way
-------------------

The first sign-off runs of the slice failed on the netlist, because each
group's tie net had its tie cell's name, and a Verilog netlist cannot hold a
wire and a cell of one name::

    error run: yosys exited with 1: .../layout/final.v:68517: ERROR: Cannot add
    cell `\spare_0_0_tie' because a signal with the same name was already created
    fail SS: 71 of 48708 loaded nets have no or partial parasitics (unrouted or
    open?): spare_0_0_tie, spare_0_10_tie, ...

The tie nets are now ``spare_C_T_low`` (commit 96949b2), and the slice then
signed off (record 037). The flow's own checks after global placement
failed next on the 142 spare flops' clock pins, which are tied low and
never clocked. Those pins now leave the unclocked-register list in
``flow/common/flow_checks.tcl``, and any other unclocked register still
fails the check.

Own check
---------

``make spare-check`` (``flow/common/spare_check.py``) counts the groups and
the cells of each master in each final DEF, and checks that every spare
input is on its group's tie net, every output is open, no spare flop shares
a net with a scan flop's SI or a scan port, and, for the raised revision,
that every spare keeps its master, place and connections. It passed on all
four databases. ``make spare-check-bad`` breaks copies of the slice (a spare
removed or resized, an input off its tie net, an output on a net, a spare
moved by one site, a flop input on a scan net) and passes only when the
check fails on each at its own item.

Not checked: the groups' places against the grid points, beyond the
exclusions that the picture shows; the spare flops' power and the tie nets'
routing other than by the sign-off runs.
