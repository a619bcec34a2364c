.. ===========================================================================
.. 016_top_signoff.rst : sign-off runs of the routed top level
.. ===========================================================================

=================================
016 Top level, sign-off, routed
=================================

The routed top of run 013 (``build/cfe_top/base/final.def`` and
``final.gds``, merged with the slice's GDS) was judged by ``signoff run
signoff/cfe_top.toml`` with 6 cores. The groups ran first with ``--only``
into folders of their own, and then the whole run with ``--record``. The
slice's own whole run on the same GDS (sha256 af79edbd...) passed before
the whole run of the top, so the top's run counted each slice with the
74.76 mW of that run.

Cause and fix
-------------

The first group runs failed five checks that the flow or the
configuration could mend:

* ``parasitics``, ``power`` and ``ir``: the SRAM clock branches gave a buffer and
  its net one name, which the netlist written for simulation cannot hold.
  The buffers are now ``cfe_sram_clk_Nbuf_I`` and their nets
  ``cfe_sram_clk_N_I``.
* ``electrical``: 10, then 36 test enables of the status and noise port
  registers reached 331 to 338 ps of slew against 320 ps. Case analysis
  held scan_en in the layout's repairs, so its tree was never judged
  there. The repair on extracted parasitics now takes scan_en as free.
* ``structure``: address bits 1 and 0 of both AXI4-Lite channels are
  unread, which the register map states. They are listed under
  ``[[allow]]`` with that reason.

Two misses rest on the slice. Its DRC on 36 of its own windows passed,
while the top's 207 windows over four slices found the slice's M4-M5 via
landings under its 0.216 um bank straps (an M4 height of 0.096 um, an
even multiple of the minimum width)::

    fail rule/M4.W.3: 1023 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (17.90, 84.05) in cfe_top, ...

Every gate-level run stops at 1 us on an assertion of the slice's
Cholesky engine, which runs as RTL under the top's netlists::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones:
    %Error: cfe_cholesky.sv:583: Assertion failed in
    cfe_tb.dut.u_u_slice1.u_cholesky

The static drop misses the top's limit at the slices alone. The analysis
puts each slice's 74.76 mW on one node at its centre, on one of its M6
pin straps, and the drop there reads 2.64% on VDD and 2.50% on VSS. The
top's own cells read at most 1.05% and 1.23% and the SRAMs 1.11% and
1.08%. The same analysis of a copy of the routed DEF with M7 straps of
0.864 um in place of 0.544 um read 2.18% and 2.06%, still over the limit,
so the grid was left as it is.

The checks are listed below, from the first groups run to the whole run.

=============  ====================  ===============================
Check          First runs            Whole run
=============  ====================  ===============================
parasitics     18 nets unannotated   pass
power, ir      netlist unreadable    power pass, ir pending
electrical     10 slews over         pass
structure      4 unread inputs       pass
gatesim        22 runs fail          22 runs fail, pending
levels         no slice run          pass
drc            1,023 markers         1,023 markers, pending
record         no row                18 figures written
=============  ====================  ===============================

The whole run's figures are listed below.

=================================  ==================
Figure                             Value
=================================  ==================
Setup WNS, SS                      30.5 ps
Hold WNS, FF                       13.4 ps
clk mean arrival, SS / FF          509.8 / 288.2 ps
axi_clk mean arrival, SS / FF      506.9 / 266.2 ps
Clock skew, port skew              42.3 / 25.7 ps
Static drop, VDD / VSS             2.64% / 2.50%
Power                              372.5 mW
Cell area                          3,536.5 um2
=================================  ==================

Verdict
-------

The whole run ended open, as its last line read::

    SIGNOFF OPEN cfe_top (not signed off): 26 passed; open: gatesim, ir,
    drc, goals; not applicable: frozen, antenna, faults, record

Setup is met in both modes at every corner (30.5 ps at SS in the
functional mode), short of the 31 ps that the raise will take by 0.5 ps.
The port registers stand within the window of their clocks' mean
arrival, and levels found the slice's own passing run on the GDS that the
top merges. The run wrote its figures to ``runs/signoff.csv``.

What failed or is unchecked
---------------------------

The pending rows of ``cfe_top`` in ``signoff/pending`` hold every miss:
gatesim and drc rest on the slice, ir and its goal on the one-node model
of each slice's power. DRC ran on 207 of the die's 1,034 windows. Flat
timing over both levels and the shift-mode scan simulation of the routed
netlists were not run here. The SRAMs' views are typical only, so every
figure that touches them is an estimate.
