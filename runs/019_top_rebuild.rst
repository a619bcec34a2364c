.. ===========================================================================
.. 019_top_rebuild.rst : top rebuilt on the new slice, signed off
.. ===========================================================================

===================================
019 Top rebuild and whole sign-off
===================================

The top was rebuilt from synthesis to GDS on the views of the slice of
record 018 and judged by a whole ``signoff run signoff/cfe_top.toml
--record`` with 10 cores, in 22 minutes. The run ended SIGNOFF OPEN with
28 checks passed. DRC, gatesim and every timing check passed, and the
static drop stays open on a limit of the drop analysis.

Setup lost to hold buffers
--------------------------

The first rebuild missed setup in the flow's own reports by 17.3 ps at
SS, on the noise RAM's address from the AXI4-Lite slave::

    u_axi_slave.request_index_q[3]$_DFFE_PP_ (axi_clk) to u_noise_ram.u_macro/addr_in[3]
    16 hold buffers on the path                                   -17.3 slack (VIOLATED)

The same path met hold at FF by 183.6 ps. The last repair, on extracted
parasitics, runs with scan_en free so that its tree and the scan inputs'
hold are repaired. In that session scan_en's own paths read about
-2,100 ps of setup against the functional input budget, so the repair
did not weigh setup at all while it added 1,536 hold buffers.
``flow/cfe_top/post_detail_route.tcl`` now runs the repair twice: with
scan_en free for the limits and hold, told not to chase setup, and then in
functional mode for setup toward the raised period and hold again. The
second session took the worst setup from -17.2 ps to +32.6 ps with 181
hold buffers more.

Results
-------

The sign-off command's own lines for the checks that were open or failed
in run 016::

    PASS  gatesim      22 of 22 items passed, 252 s
    PASS  slack        36 of 36 items passed, 71 s
    PASS  drc          3 of 3 items passed, 1295 s
            note: the deck ran on 207 of the die's 1034 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 578 s
            fail drop/VDD: 2.6214 % (at most 2), 18.3 mV at u_slice2 (294.804, 123.657)
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN cfe_top (not signed off): 28 passed; open: ir, goals

The drop analysis takes a hardened block's power at the middle of each of
its supply pins. For a slice that is one column of points at its centre,
and the two or three M7 straps there carry all of a slice's 106 mA to the
feed points, where a slice draws its current across its 101 um of straps.
This is a limit of the command, so both rows in ``signoff/pending`` start
with ``tool:``. The project's own check, ``make top-ir-distributed``, runs
the same solver with the kit's resistances and the same feed points, with
each slice's straps cut into 24 columns of 4.2 um (two pitches of the
top's M7 straps) that share its power::

    VDD: top cells and SRAMs 1.091% at u_output_bank3.u_macro (368.212, 15.024);
         slice pins 0.219% at u_slice2_part11, with the slice's own 0.888%; worst 1.091% PASS
    VSS: top cells and SRAMs 1.042%; slice pins 0.212%, with the slice's own 0.881%; worst 1.042% PASS

With one column a slice (``TOP_IR_PARTS=1``) the same check reads 2.62%
at the slice centres and fails, as the sign-off analysis does.

The table below compares the sign-off command's figures with run 016.

==================================  ==============  ==============
Figure                              016             019
==================================  ==============  ==============
Setup slack, SS / TT / FF (ps)      30.5 / -- / --  46.8 / 174.2 /
                                                    226.9
Hold slack, SS / TT / FF (ps)       -- / -- / 13.4  30.6 / 19.2 /
                                                    12.3
Port register skew, SS, clk (ps)    --              14.6
DRC markers judged                  1,023           0
Gate-level runs passed              0 of 22         22 of 22
Static drop, sign-off / own (%)     2.64 / --       2.62 / 1.09
Global-route overflow (tracks)      8               1
Cells after synthesis / placed      11,898 / --     11,999 / 25,544
Cell area (um2)                     3,537           3,679
Wire length (um)                    327,853         334,391
==================================  ==============  ==============

The picture below was drawn by ``flow/common/picture.tcl`` from the final
DEF, with rails and straps hidden.

.. image:: 019_top_route.png

What failed or is unchecked
---------------------------

One track of global-route overflow is left on one gcell of the south
strip's east half, at 106% of the gcell's adjusted capacity with free
tracks beyond the reserve. The detailed route is clean. The DRC deck ran
on a sample of 207 windows, and the M4 width rules alone on the whole
merged GDS, with no marker (record 018). A whole run of the platform's
KLayout deck on the slice's GDS was stopped after 43 minutes in its
front-end rules.
Paths into the SRAMs rest on typical views derated by 10%, and the slices
are timed by their Liberty views (flat timing is record 022).
