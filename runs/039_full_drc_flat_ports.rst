.. ===========================================================================
.. 039_full_drc_flat_ports.rst : full-die DRC and flat port timing
.. ===========================================================================

==========================================
039 Full-die DRC and flat timing at ports
==========================================

The working build of releases 1.2 and 1.3 (commit 12c3e4d's layouts,
rebuilt identical in run 038) was checked again with two own checks that
stand in where the sign-off command's runs do not reach, and the raised
configurations' frozen check was tried once more. Sign-off was the
installed command, version 1.6d. No layout, netlist or constraint of
either release changed.

Frozen check on the raised configurations
-----------------------------------------

``signoff run signoff/cfe_slice_eco.toml --only frozen`` and the same for
``cfe_top_eco``, each with its own ``--out``, stopped as in runs 037 and
038, after 7 s each::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The raised DEFs are still byte for byte their bases. In a scratch copy of
the slice's raised configuration, not committed, ``frozen.start`` named
the base's routed database instead (``6_final.odb``, which the ECO round
reads). Sign-off's reader refused it after 18 s ("incompatible database
schema revision 0.139 > 0.129"), since the layout tools write a newer
database than the sign-off command reads. No other start was tried, since
a DEF written again only to differ in its bytes would stand for no start
that the round read. The ``tool:`` rows of ``signoff/pending`` stay, and
the raised configurations of release 1.2, with release 1.3's raised top
through its level check, are not signed off.

Full-die DRC
------------

A sign-off run draws 38 of the slice's 187 windows, and 23 runs with
different seeds had drawn 158 (records 037 and 038). The last four seeds
added one window between them, and the 29 left lie over the landing banks
(column 0 and column 3), over the factor banks (columns 9 and 10) and
along the north edge. ``flow/common/drc_full.py`` (``make drc-full-slice``,
``tests/drc/README.rst``) runs the flow's deck on every window, with the
library cells that touch it whole and the taps within the latch-up rule's
30 um, and fails on a marker of any rule that no passing sign-off run of
the slice showed.

Before the whole die, the check was held against sign-off's own windows
on the same layouts. Markers whose centre lies in the window's grid cell
were compared with the sign-off run's ``violations.txt``.

=====================  ===============  ==========================  ===========================
Layout                 Window           This check                  Sign-off run
=====================  ===============  ==========================  ===========================
Slice, 1.2 base        6,14             590 markers in 9 rules      590 in the same 9 (seed 25)
Top, 1.2 base          31,3             1,243 markers in 9 rules    the same (seed 2)
Top, 1.2 base          32,3             1,231 markers in 11 rules   the same (seed 2)
=====================  ===============  ==========================  ===========================

Two faults of the first versions were found this way and fixed before the
runs below. Library cells cut at the window's edge broke the front-end
rules and the latch-up rule (ACTIVE.LUP.1) at the cut, which sign-off's
windows do not, so cells are kept whole and taps within 30 um added. At
window 32,3 the deck wrote each V5.M6.AUX.2 marker twice (766 for
sign-off's 389), so a marker at one place counts once.

=======================  ==========  =========  =====================================  ============================
Run (UTC)                Layout      Windows    Markers                                Result
=======================  ==========  =========  =====================================  ============================
03:45, 919 s             slice base  187        81,208 in 13 rules                     FAIL: 11 GATE.S.1 in 7,16
04:25, 859 s             slice base  187        81,208 in 13 rules, all stock          PASS
04:40, 8,666 s           1.3 raised  1,034      983,716 in 14 rules, all stock         PASS
05:17, 1,727 s           slice base  187        81,208 in 13 rules, all stock          PASS
=======================  ==========  =========  =====================================  ============================

The first run took the stock rules from the build's sign-off run alone,
whose 38 windows showed 12 rules. Its 11 GATE.S.1 markers lie at x 67.9 um,
y 163.6 to 163.9 um, next to the north edge in window 7,16. Sign-off seeds
7, 11, 15 and 23 drew that window, showed the same 11 markers and passed,
so sign-off counts GATE.S.1 as a rule that stock blocks break. The list of
stock rules (``flow/common/drc_stock_cfe_slice.txt``) was then written
from all 23 passing runs of the slice, 13 rules, and the top's
(``drc_stock_cfe_top.txt``) from its two runs of release 1.2's base, 14
rules (V6.M7.AUX.2 besides). The second run passed. The third ran the
committed script, which counts a marker at one place once, on four
windows at a time beside the top's run, and gave the same count, since the
slice's deck output holds no such pair.

A copy of the slice's GDS with an M3 bar of 10 nm by 1 um at the centre
of window 0,5 (over a landing bank, never drawn by sign-off) failed the
check with one M3.W.1 marker (``make drc-full-slice-bad``).

The top's run (``make drc-full-top``) checked release 1.3's raised
revision, the project's last layout, on six windows at a time beside the
flat timing runs and the slice's third run, and took 2 h 24 min. Every
one of its 1,034 windows, the 742 that sign-off's two draws of this
revision never reached among them, holds markers of the 14 stock rules
only. Release 1.2's top, whose two revisions are one layout, and release
1.3's base were not run whole. Its summary printed::

    1034 of 1034 windows of 10 um run
    983716 markers in 14 rules, 983716 of them in the 14 rules that passing sign-off runs did not count
    PASS  no marker outside the stock rules

Flat timing at the ports
------------------------

Flat timing (``tests/flat``) had printed, without judging, FF hold of
-1.58 ps on two ``est_data`` inputs at release 1.2 and -2.03 ps on three
at release 1.3 (record 038), where sign-off's port check passed with
+13.75 ps. The summary showed the cause: the port budgets of the top's SDC
count from the register at the mean clock arrival, which in the flat
design is a register of ``u_slice0`` (271.92 ps at FF), while sign-off's
run of the top took ``u_output_fifo.out_data_q[106]`` (292.45 ps in flat
timing). The inputs were timed against a clock about 20 ps early.

Each session now reads, with ``FLAT_SIGNOFF_TIMING``, the SDC that the top's
sign-off run applied in its mode and corner (``effective.sdc``, in ns)
in place of the project's SDC, and judges the ports. A first version read
the project's SDC and then replaced its port delays with sign-off's lines.
It removed nothing, since OpenSTA removes a delay only for the clock that
is named, and once it named the clock the sign-off helper that the SDC
sources refused to remove a delay with a reference pin. It also read
sign-off's ns values as ps. Its bad input passed, so it was dropped and no
figure of it is kept.

=============  ==========  ========  =============================  ==========================  ======
Layout         Start       Time      Between registers (SS / FF)    Ports (SS setup / FF hold)  Result
=============  ==========  ========  =============================  ==========================  ======
1.2 base       04:41       423 s     +61.03 / +10.02                +38.59 / +16.04             PASS
1.2 raised     04:48       411 s     +30.21 / +10.02                +23.18 / +16.04             PASS
1.3 base       04:48       403 s     +61.03 / +10.02                +30.40 / +16.04             PASS
1.3 raised     04:55       417 s     +30.21 / +10.02                +10.90 / +16.04             PASS
=============  ==========  ========  =============================  ==========================  ======

The port table of release 1.3's raised revision printed::

    Mode   Corner  Check  Port WNS  Port failing  All WNS  All failing
    func   SS      setup  10.90     0             10.90    0
    func   SS      hold   48.45     0             25.25    0
    func   FF      hold   16.04     0             10.02    0

Sign-off's worst port slacks of the same layouts are +36.55 / +13.75,
+21.14 / +13.75, +32.52 / +15.22 and +13.32 / +15.22 ps, so the two agree
within 2.5 ps. Between registers the figures are those of run 038.

The bad inputs failed as they must: a missing timing folder (no file, all
four sessions), a copy of the sign-off SDC with ``est_data[78]``'s minimum
input delay at -0.030 ns in func/FF (hold at the ports -13.20 ps, so that
input has +16.80 ps), and the raised top's sign-off SDC given with the
base period (both functional sessions stop: the SDC gives clk 986.43 ps,
not 1,017.25).

Not run
-------

``make signoff``, ``make release`` and the hand-off were not run again,
since no file that they build from changed. From commit fdf2591 on,
``make signoff`` also runs the three full-die DRC targets and flat timing
with the sign-off SDC, which ran here by their own targets in the same
build. The top's full-die DRC ran on
release 1.3's raised revision only. CI (``.ci/run``, with an empty home
folder) passed on a fresh clone of commit fdf2591 in 1,122 s.
