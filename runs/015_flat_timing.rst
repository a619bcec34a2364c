.. ===========================================================================
.. 015_flat_timing.rst : flat timing of the routed base, both levels
.. ===========================================================================

==========================
015 Flat timing, base
==========================

``make flat-timing`` timed the routed top with its four routed slices flat
in OpenSTA (204,501 cells), at 1,017.25 ps, in the func and shift modes,
with setup at SS and hold at SS and FF (``tests/flat``). It read the
netlists and parasitics below. The top's pair is the one that the flow
wrote for record 013, whose own report gave 15.8 ps of setup at SS and
13.5 ps of hold at FF. The slice's is the pair that the slice views were
written from, the layout of record 011. The four sessions ran side by
side in 8 minutes, the longest (shift, SS) in 474 s. The verdict was
``FLAT TIMING PASS``.

=============  =========================================================  ================
Input          File                                                       SHA-256 (first)
=============  =========================================================  ================
Top netlist    ``build/cfe_top/base/final.v``                             9074570e805643ec
Top SPEF       ``build/cfe_top/results/asap7/cfe_top/base/6_final.spef``  b076b8c434cddd36
Slice netlist  ``build/cfe_slice/views/cfe_slice.v``                      453b76d784c89f59
Slice SPEF     ``build/cfe_slice/views/cfe_slice.spef``                   5f823c0233b0d03b
=============  =========================================================  ================

Every loaded driver was annotated (138 drivers without a load aside), the
SPEF files were read without a message, and ``check_setup`` was clean in
every session.

Slack
-----

The slack between registers in each mode and corner is given below, in
ps. Into slices is the worst path from a top register to a slice
register, out of slices the worst path back, and inside the worst path
with both ends in one level. The four slices gave the same figure to
0.01 ps.

=====  ======  =====  ========  =====  =======  ===========  =============  ==========  ============
Mode   Corner  Check  WNS       TNS    Failing  Into slices  Out of slices  Inside top  Inside slice
=====  ======  =====  ========  =====  =======  ===========  =============  ==========  ============
func   SS      setup  16.02     0.00   0        158.33       442.36         16.02       57.73
func   SS      hold   24.95     0.00   0        183.44       91.18          37.41       24.95
func   FF      hold   9.24      0.00   0        72.06        44.52          13.49       9.24
shift  SS      setup  8,998.77  0.00   0        9,141.08     9,425.11       8,998.77    9,040.48
shift  SS      hold   24.95     0.00   0        183.44       91.18          37.41       24.95
shift  FF      hold   9.24      0.00   0        72.06        44.52          13.49       9.24
=====  ======  =====  ========  =====  =======  ===========  =============  ==========  ============

The worst paths across the boundary are short of nothing. The tightest
setup path into a slice is the column valid bit from the distributor to
``u_slice3``, which crosses the die on a chain of repeaters::

    Startpoint: u_distributor.col_valid_q[3]$_DFF_P_
    Endpoint: u_slice3/beat_valid$_DFF_P_
       73.96 1094.91 ^ rebuffer2388/Y (BUFx3_ASAP7_75t_R)
       58.29 1153.20 ^ u_slice3/input1169/Y (BUFx2_ASAP7_75t_L)
                                    158.33   slack (MET)

The tightest hold path out of a slice at FF is a factor word into the
drain. The slice's output buffer drives the top's wire (11.67 fF), which
shows that the two SPEF files were joined at the slice pin::

    Startpoint: u_slice1/u_factor_port.fac_data[2]$_DFFE_PP_
    Endpoint: u_drain.word_data_q[1][2]$_DFF_P_
       18.28  305.56 v u_slice1/output1196/Y (BUFx2_ASAP7_75t_L)
       29.46  335.02 v hold8631/Y (HB1xp67_ASAP7_75t_R)
                                     44.52   slack (MET)

Paths from or to a port had 78.24 ps of setup at SS and 26.21 ps (SS)
and 15.57 ps (FF) of hold. They are not judged here, because the port
budgets count from a slice register in the flat design (section 5 of
``tests/flat/README.rst``).

Clock latency
-------------

The mean clock latency at each level's registers is given below, in ps,
with the difference from the top's clk registers in parentheses.
The slices' registers are clocked about 40 ps before the top's at SS and
15 ps at FF. This helps setup and hurts hold on every path out of a
slice, which still holds by 44.5 ps at FF.

============  ==============  ==============  =========
Level         SS (func)       FF (func)       Registers
============  ==============  ==============  =========
top, clk      504.01          282.76          5,309
u_slice0      463.98 (-40.0)  267.59 (-15.2)  10,748
u_slice1      462.39 (-41.6)  266.28 (-16.5)  10,748
u_slice2      463.02 (-41.0)  268.06 (-14.7)  10,748
u_slice3      465.94 (-38.1)  270.29 (-12.5)  10,748
top, axi_clk  507.40          266.25          89
============  ==============  ==============  =========

Inside a slice the flat run gave what the slice gives alone with the same
SPEF: hold 24.95 ps at SS and 9.24 ps at FF, against 25.0 and 9.2 in the
slice flow's own report, and setup 57.73 ps against 53.5. The setup
difference was not traced further.

Sign-off extraction of the slice
--------------------------------

The run was repeated with the sign-off command's own layout netlist and
extraction of the slice (``build/signoff/cfe_slice/layout/final.v``,
``parasitics/SS.spef`` and ``FF.spef``, SHA-256 adc8795798a7cbdd and
6285c1b1518a9b35), and passed. The figures inside the slice then equal
the slice's sign-off figures of record 011.

================================  =====================  ====================  ====================
Figure (ps)                       Flow extraction        Sign-off extraction   Slice sign-off (011)
================================  =====================  ====================  ====================
Setup inside a slice, SS          57.73                  62.77                 62.8
Hold inside a slice, FF           9.24                   8.03                  8.0
Setup into slices, SS             158.33                 157.52                --
Hold out of slices, FF            44.52                  44.16                 --
Hold, all registers, FF           9.24                   8.03                  --
================================  =====================  ====================  ====================

Earlier top and failed runs
---------------------------

A single func/SS session of the check, started by hand on the previous
routed top, failed on its parasitics. That top named each SRAM clock buffer
like the net it drives (``cfe_sram_clk_5_0``), so OpenSTA read the
internal nodes of those nets (``cfe_sram_clk_5_0:8``) as pins of the
buffer::

    Warning 1652: .../6_final.spef line 502764, pin cfe_sram_clk_5_0:8 not found.

It printed 1,926 such messages and left 18 SRAM clock nets partially
annotated. The top's flow now names the buffers apart
(``cfe_sram_clk_<n>buf_<i>``), and the run above read its SPEF without a
message.

=================================  =====================  ==================
Figure                             Earlier top            This run
=================================  =====================  ==================
Messages while reading the SPEF    1,926                  0
Partially annotated drivers        18                     0
Setup between registers, SS (ps)   15.30                  16.02
=================================  =====================  ==================

The check also failed, as it must, on a slice SPEF that does not exist,
on the functional SDC with its period cut to 700 ps (-301.23 ps, 8,830
failing endpoints), and without the top's SPEF (23,430 loaded drivers
unannotated). ``tests/flat/README.rst`` lists these runs.

Unchecked
---------

Setup at FF, slew, capacitance, fanout and pulse width were not judged
here. Port paths were reported and not judged. Every figure on a path
through an SRAM rests on a typical view derated by 10% and is an
estimate. The raised revision (``make flat-timing-raised``) was not run.
