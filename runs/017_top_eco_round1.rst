.. ===========================================================================
.. 017_top_eco_round1.rst : top-level timing ECO to 986.43 ps, round 1
.. ===========================================================================

===================================
017 Top-level timing ECO, round 1
===================================

The raised top level was made by one timing ECO round
(``eco/cfe_top_round1.tcl``, ``make top-eco``) on the routed base of
record 013, with 6 threads. The slices were read as the raised slice of
record 014: its abstract, which equals the base slice's, and its timing
views and GDS. The round read the base's database and SPEF at both
corners and the functional SDC at 986.43 ps (``axi_clk`` at 1,972.86 ps),
repaired setup to a 5 ps margin and hold to zero, and rerouted only the
nets of the cells it changed.

Raised slice views
------------------

The raised top must take the raised slice's views. Its paths into and out
of the slices are timed by the slices' Liberty, and its GDS merges the
slices' GDS, so the top that ships with the raised slice is judged and
drawn with that slice. The abstract of the raised slice is byte for byte
the base's, because the ECO kept pins, outline and grid, so the base top's
floorplan and routes fit it unchanged.

Round
-----

Timed at 986.43 ps, the base top missed setup on one path into the
status flags, and the status snapshot paths met by little::

    u_status.flags_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1382.88 1397.92  -15.05 (VIOLATED)
    u_status.snapshot_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1370.91 1370.74    0.17 (MET)

Setup repair took the seven ends below the 5 ps margin to slack by
resizing eight cells, four up and four down. Hold repair padded five
ends that met hold narrowly with two buffers and one resize. Three of the
nine resized cells are hold buffers of the base, taken from BUFx4 to
BUFx2. The repair moved one hold buffer of the base (hold8951, by
0.054 um) and placed the two flops that it upsized to SDFHx4 anew, the
detailed placement after it displaced nothing, and the 29 touched nets
were routed again with no violation left. After
extraction the worst setup path was::

    u_status.record_count_q[30]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1376.89 1368.72    8.17 (MET)

The changed-cell share from ``eco/changed_cells.py``, with the slices and
SRAMs counted as macros::

    cfe_top: 24362 cells in the base, 24364 after the ECO
      resized       9
      moved         1
      added         2
      changed      12  0.05% (at most 4%)
    PASS cfe_top: outline, pins, grid and macros unchanged

Equivalence
-----------

The project's equivalence job ended without an answer on the checker's
rule against several clocks, as it does on the base top's placed netlist.
``clk`` and ``axi_clk`` are synchronous, so the same job was run again
with that rule off (``equivalence_two_clocks`` in ``tools/eco.mk``), and it
proved the final netlist equal to the RTL, with the slices compared at
their pins.

Sign-off
--------

The whole run of ``signoff run signoff/cfe_top_eco.toml --record`` at the
raised period ended SIGNOFF FAIL on the three checks that the base top
also misses, for the same causes, and they stand in ``signoff/pending``
under ``cfe_top-eco``: gatesim (the slice engine's assertions), ir (2.69%
on the worst rail, each slice's power on one node) and drc (M4.W.3 inside
the slices). The frozen check and the 4% goal passed. The command counted 14 changed cells
(0.057%): 2 added, 9 resized and 3 moved, where ``eco/changed_cells.py``
counts 12 (0.05%), because it lists a resized cell that also moved only as
resized. A comparison of the command's start and final DEF files lists the
3 moved cells: hold8951 and the flops ``u_axi_slave.request_index_q[0]``
and ``[2]``. The sign-off
command's figures are below.

==================================  ==========
Figure                              Value
==================================  ==========
Period (ps)                         986.43
Setup slack, SS (ps)                28.0
Hold slack (ps)                     9.1
Cells added / resized / moved       2 / 9 / 3
Router violations                   0
Static drop, worst rail (%)         2.69
==================================  ==========

What is unchecked
-----------------

The slices are timed by their Liberty views, not flat, and paths that
touch an SRAM rest on typical views derated by 10%, so those figures are
estimates.
