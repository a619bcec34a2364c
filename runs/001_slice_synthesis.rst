.. ===========================================================================
.. 001_slice_synthesis.rst : first synthesis of the slice, two column counts
.. ===========================================================================

=================================
001 Slice synthesis, C = 2 and 3
=================================

The slice RTL of commit 24fb925 was synthesized at the slow corner
(SS, LVT, RVT and SLVT libraries) at 1,017.25 ps, once with the default
``GRAM_COLUMNS = 2`` (``make slice-synth``) and once with
``GRAM_COLUMNS = 3`` as a parameter of the synthesis run alone. Registers
keep their RTL names, clock gates are inferred, and every flop maps to a
DFFHQN with a scan twin. The counts below are from
``flow/common/unit_cells.py`` on the flat netlists, with LEF areas and
before the scan swap.

====================  ===========  ==========  ===========  ===========  ==========  ===========
Unit                  Cells, C=2   Flops, C=2  Area (um2)   Cells, C=3   Flops, C=3  Area (um2)
====================  ===========  ==========  ===========  ===========  ==========  ===========
slice port registers  608          308         104.7        608          308         105.9
u_landing             3,988        2,360       934.1        3,986        2,360       936.7
u_gram                9,539        1,883       1,509.4      15,036       2,419       2,222.1
u_cholesky            21,352       5,743       3,253.2      21,722       5,743       3,282.2
u_factor_banks        1,689        370         250.8        1,842        370         252.2
u_factor_port         210          84          40.1         210          84          40.1
total                 37,386       10,748      6,092.3      43,404       11,284      6,839.2
====================  ===========  ==========  ===========  ===========  ==========  ===========

The totals include 595 clock gates (C = 2). Synthesis estimated the clock
met with 2 ps to spare at C = 2 and 0 ps at C = 3, with the latest path in
the scale stage of ``u_cholesky.u_scale_update`` and in a Gram lane
respectively. SLVT cells are 8.7% of the C = 2 netlist.

Decision
--------

C = 2 is nearer the planned 30,000 cells (37,386 against 43,404), so the
RTL default stays 2. Both counts are well above the plan, and the register
count is 2.4 times the planned 4,500.

Outline
-------

``flow/cfe_slice/floorplan.py`` sized the core from the C = 2 netlist at
53% utilization, with each flop counted at its scan twin's size
(6,875.9 um2 of cells and 1,845.9 um2 of macros) and the plan's aspect of
1.605. The core is 101.304 x 162.810 um and the die 103.464 x 164.970 um,
against the planned 86 x 138 um.

What failed
-----------

10,748 flops in the specification's 8 chains give 1,344 flops a chain,
over the limit of 1,000. At least 11 chains, or about 2,750 fewer flops,
are needed. Synthesis also warned (SV-276) that three reads in
``cfe_cholesky.sv`` (``scale_slot``, ``left_slot``, ``target_slot`` of a
16-entry array) can pass the end of the array.
